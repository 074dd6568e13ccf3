RELEASE_BUILD := $(BUILD)/release
RELEASE_RTL := $(sort $(shell find rtl -name '*.v'))

RELEASE_TARGETS += four-state-top netlist-smoke

.PHONY: four-state-top netlist-smoke

# ipf_top in Icarus after reset with idle pins, then a copy with one register left without
# reset, which the run must catch
four-state-top: $(RELEASE_RTL) sim/release/tb_four_state_top.v sim/release/run_four_state.py
	timeout 900 $(PYTHON) sim/release/run_four_state.py --build $(RELEASE_BUILD)/four-state --limit 600

# the synthesized netlist of flow.mk's settings, written out as Verilog
NETLIST_DIR := $(RELEASE_BUILD)/netlist
NETLIST := $(NETLIST_DIR)/ipf_top_netlist.v

$(NETLIST): $(RELEASE_RTL)
	mkdir -p $(NETLIST_DIR)
	timeout 3600 yosys -q -l $(NETLIST_DIR)/yosys.log \
	    -p "read_verilog -Irtl/lib $(RELEASE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top ipf_top" \
	    -p "tee -o $(NETLIST_DIR)/utilization.txt stat" \
	    -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The top-level testbench on the netlist, with the cell models of the installed Yosys, block
# RAM and I/O buffer models of sim/release, and the I/O cell and PLL models of sim/prims. The lane taps and the reset hold wires do not survive
# flattening, so sim/release/tb_probes.vh names neither and the harness compares at the pins.
NETLIST_TB := $(NETLIST_DIR)/tb/tb_netlist
NETLIST_CELLS := $(NETLIST_DIR)/cells
NETLIST_PRIMS := sim/prims/ehxplll.v sim/prims/iddrx1f.v sim/prims/oddrx1f.v sim/prims/delayg.v
NETLIST_TB_CPP = $(abspath $(filter-out %/oracle_none.cpp,$(wildcard sim/tb/*.cpp)))

$(NETLIST_TB): $(NETLIST) $(wildcard sim/tb/*.cpp sim/tb/*.h) sim/tb/tb_top.v sim/release/tb_probes.vh \
        sim/release/trellis_io.v sim/release/dp16kd.v sim/release/netlist_cells.py $(NETLIST_PRIMS) sim/sdram/sdram_model.v
	$(PYTHON) sim/release/netlist_cells.py $(NETLIST) $(NETLIST_CELLS)
	cd $$(realpath $(NETLIST_DIR)) && timeout 5400 verilator --cc --exe --build --timing -j 8 --top-module tb_top \
	    --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
	    -I$(CURDIR)/sim/release -I$$(realpath cells) $(CURDIR)/sim/tb/tb.vlt $$(realpath $(notdir $(NETLIST))) \
	    $$(realpath cells)/cells_sim.v $(CURDIR)/sim/release/trellis_io.v $(CURDIR)/sim/release/dp16kd.v $(addprefix $(CURDIR)/,$(NETLIST_PRIMS)) \
	    $(CURDIR)/sim/tb/tb_top.v $(CURDIR)/sim/sdram/sdram_model.v $(NETLIST_TB_CPP) \
	    -CFLAGS "-std=c++17 -O1 -DTB_PINS_ONLY -I$(CURDIR)/sim/tb -I$(CURDIR)/model/include" \
	    -LDFLAGS "$(abspath $(BUILD)/refmodel/libipfmodel.a)" -Mdir tb -o tb_netlist

netlist-smoke:
	$(MAKE) refmodel image
	$(MAKE) $(NETLIST_TB)
	start=$$(date +%s); \
	timeout 3600 $(NETLIST_TB) +frames=tests/cases/frames +image=$(BUILD)/image/reference.img \
	    +image2=$(BUILD)/image/small.img +scenario=short +seed=1 > $(NETLIST_DIR)/short.log 2>&1; \
	code=$$?; tail -n 6 $(NETLIST_DIR)/short.log; echo "short on the netlist: $$(( $$(date +%s) - start )) s, exit $$code"; \
	[ $$code -eq 0 ] && grep -q " 0 failed$$" $(NETLIST_DIR)/short.log
