# host interface: unit test and out-of-context timing
HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/lib/sync_bit.v rtl/host/qspi_slave.v rtl/host/table_loader.v rtl/host/host_core.v
HOST_BENCH := sim/unit/host/host_unit.v sim/unit/host/host_tb.cpp
HOST_UNIT_RTL := $(HOST_RTL) rtl/lib/reset_sync_clocked.v rtl/lib/ram_sdp.v rtl/stats/rule_stats.v

TEST_TARGETS += unit-host
RELEASE_TARGETS += ooc-host
.PHONY: unit-host ooc-host

# the bench is built for the core clock of the image
HOST_UNIT := $(HOST_BUILD)/unit$(CORE_CLK_KHZ)/Vhost_unit

$(HOST_UNIT): $(HOST_UNIT_RTL) $(HOST_BENCH)
	$(CORE_CLK_CHECK)
	rm -rf $(@D)
	mkdir -p $(@D)
	timeout 600 verilator --cc --exe --build -j 2 -Wall -Wno-DECLFILENAME --top-module host_unit \
	    -Mdir $(@D) -o Vhost_unit -CFLAGS "-O1 -DCORE_CLK_KHZ=$(CORE_CLK_KHZ)" $(HOST_UNIT_RTL) $(HOST_BENCH)

unit-host: $(HOST_UNIT)
	timeout 120 $<

# every fault in the list must make its scenario fail, and every such scenario must pass without a fault,
# which a bench whose irq scenario fails on its own must not
RELEASE_TARGETS += unit-host-planted
.PHONY: unit-host-planted
unit-host-planted:
	$(CORE_CLK_CHECK)
	mkdir -p $(HOST_BUILD)/planted
	if timeout 600 $(PYTHON) sim/unit/host/plant_faults.py --core-khz $(CORE_CLK_KHZ) \
	    --bench-edit tests/cases/host_planted/irq_fails_alone.json $(HOST_BUILD)/planted > $(HOST_BUILD)/planted/bench_edit.txt; \
	    then cat $(HOST_BUILD)/planted/bench_edit.txt; echo "a scenario failing without a fault was not reported"; exit 1; fi
	grep "^irq fails without a fault" $(HOST_BUILD)/planted/bench_edit.txt
	timeout 1200 $(PYTHON) sim/unit/host/plant_faults.py --core-khz $(CORE_CLK_KHZ) $(HOST_BUILD)/planted

# each unit placed and routed alone, a third faster than its clock
HOST_OOC := $(HOST_BUILD)/ooc
OOC_CLOCK_qspi_slave := sck
OOC_FREQ_qspi_slave := 67
OOC_LUTS_qspi_slave := 400
OOC_CLOCK_host_core := clk
OOC_FREQ_host_core = $(CORE_OOC_MHZ)
OOC_LUTS_host_core := 1100

ooc-host: $(HOST_OOC)/qspi_slave.report.json $(HOST_OOC)/host_core.report.json
	@cat $(HOST_OOC)/qspi_slave.summary $(HOST_OOC)/host_core.summary

.PRECIOUS: $(HOST_OOC)/%.netlist.json

# out of context the unit has no pads, so its qspi_io registers stay in the fabric
$(HOST_OOC)/%.netlist.json: $(HOST_RTL)
	mkdir -p $(HOST_OOC)
	timeout 600 yosys -q -l $(HOST_OOC)/$*.yosys.log -p "read_verilog $(HOST_RTL)" \
	    -p "synth_ecp5 -nowidelut -top $*" -p "setattr -unset syn_useioff t:TRELLIS_FF" \
	    -p "write_json $@.tmp" -p "tee -q -o $(HOST_OOC)/$*.stat stat"
	mv $@.tmp $@

# the report must name the unit's clock and meet it after routing, and the two LUT shares add up to 1,500
$(HOST_OOC)/%.report.json: $(HOST_OOC)/%.netlist.json $(SPEED_STAMP)
	rm -f $@ $(HOST_OOC)/$*.summary
	timeout 1200 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --json $< --freq $(OOC_FREQ_$*) --report $@.tmp --log $(HOST_OOC)/$*.pnr.log > /dev/null
	$(PYTHON) -c "import json, sys; r = json.load(open('$@.tmp')); \
	    f = r['fmax']['$(OOC_CLOCK_$*)']; luts = r['utilization']['TRELLIS_COMB']['used']; \
	    ffs = r['utilization']['TRELLIS_FF']['used']; \
	    line = '$* %s: %.1f MHz against %g MHz, %d LUTs, %d FFs' % ('$(OOC_CLOCK_$*)', f['achieved'], f['constraint'], luts, ffs); \
	    print(line); open('$(HOST_OOC)/$*.summary', 'w').write(line + '\n'); \
	    sys.exit(0 if abs(f['constraint'] - $(OOC_FREQ_$*)) < 0.01 and f['achieved'] >= f['constraint'] and luts <= $(OOC_LUTS_$*) else 1)"
	mv $@.tmp $@

# the qspi pad route check on a delay file that meets the budget and on one with a fault of each
# kind, each of which it must report
QSPI_IO_CASES := tests/cases/qspi_io
TEST_TARGETS += unit-qspi-io-routes
.PHONY: unit-qspi-io-routes

unit-qspi-io-routes: scripts/check_qspi_io_routes.py
	mkdir -p $(HOST_BUILD)/qspi_io
	$(PYTHON) scripts/check_qspi_io_routes.py $(QSPI_IO_CASES)/good_delays.json
	if $(PYTHON) scripts/check_qspi_io_routes.py $(QSPI_IO_CASES)/bad_delays.json > $(HOST_BUILD)/qspi_io/bad.txt; then \
	    cat $(HOST_BUILD)/qspi_io/bad.txt; echo "the bad delay file was not rejected"; exit 1; fi
	@cat $(HOST_BUILD)/qspi_io/bad.txt; status=0; while IFS= read -r line; do \
	    grep -qF -- "$$line" $(HOST_BUILD)/qspi_io/bad.txt || { echo "not reported: $$line"; status=1; }; \
	done < $(QSPI_IO_CASES)/bad_expect.txt; exit $$status

# every qspi_io bit must reach flip-flop data pins directly or through one LUT, and a command
# decoded from the pins at the clock of its last nibble must be rejected
TEST_TARGETS += unit-qspi-inputs
.PHONY: unit-qspi-inputs

unit-qspi-inputs: sim/unit/review/input_registers.py
	mkdir -p $(HOST_BUILD)/qspi_inputs
	$(PYTHON) sim/unit/review/input_registers.py --luts 1 --top registered_inputs --port io_in \
	    --netlist $(HOST_BUILD)/qspi_inputs/registered_inputs.json $(QSPI_IO_CASES)/registered_inputs.v
	if $(PYTHON) sim/unit/review/input_registers.py --luts 1 --top decoded_inputs --port io_in \
	    --netlist $(HOST_BUILD)/qspi_inputs/decoded_inputs.json $(QSPI_IO_CASES)/decoded_inputs.v; then \
	    echo "the decode behind the pins was not rejected"; exit 1; fi
	$(PYTHON) sim/unit/review/input_registers.py --luts 1 --top qspi_slave --port io_in \
	    --netlist $(HOST_BUILD)/qspi_inputs/qspi_slave.json rtl/lib/sync_bit.v rtl/host/qspi_slave.v
