read_verilog rtl/lib/ram_sdp.v
read_verilog rtl/lane/parser_unit.v
read_verilog rtl/lane/parser_directory.v
read_verilog rtl/lane/parser_lane.v
synth_ecp5 -nowidelut -top parser_lane
stat
