`verilator_config

// the core reset force in tb_top makes the forced net look flopped both ways
lint_off -rule SYNCASYNCNET -file "*sim/tb/stub/ipf_stub.v"
lint_off -rule SYNCASYNCNET -file "*rtl/ipf_top.v" -match "*_reset_hold*"
