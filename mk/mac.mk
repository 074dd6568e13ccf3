MAC_RTL := rtl/lib/reset_sync.v rtl/lib/reset_sync_clocked.v rtl/lib/sync_bit.v rtl/lib/toggle_sync.v rtl/lib/ram_sdp_dual_clock.v \
	$(sort $(wildcard rtl/mac/*.v))
MAC_PRIMS := sim/prims/iddrx1f.v sim/prims/oddrx1f.v sim/prims/delayg.v
MAC_BUILD := $(BUILD)/mac

LINT_TARGETS += lint-mac
TEST_TARGETS += unit-mac
RELEASE_TARGETS += ooc-mac netlist-mac

.PHONY: lint-mac unit-mac ooc-mac netlist-mac

# lint with the fabric stand-ins and with the I/O cell models
lint-mac:
	timeout 120 verilator --lint-only -Wall --top-module port_mac -GIO_CELLS=0 $(MAC_RTL)
	timeout 120 verilator --lint-only -Wall --timescale 1ps/1fs --top-module port_mac $(MAC_RTL) $(MAC_PRIMS)

# scenarios and negative controls, Icarus, at the core clock of the image
unit-mac:
	$(CORE_CLK_CHECK)
	timeout 300 $(PYTHON) sim/unit/mac/run_unit.py --core-khz $(CORE_CLK_KHZ) --build $(MAC_BUILD)/unit

# the same testbench on the synthesized netlist
netlist-mac:
	$(CORE_CLK_CHECK)
	timeout 1500 $(PYTHON) sim/unit/mac/run_unit.py --core-khz $(CORE_CLK_KHZ) --netlist --build $(MAC_BUILD)/netlist

# port_mac alone, out of context, a third above each clock
MAC_OOC := $(MAC_BUILD)/ooc

ooc-mac:
	mkdir -p $(MAC_OOC)
	timeout 900 yosys -q -l $(MAC_OOC)/yosys.log \
		-p "read_verilog $(MAC_RTL); chparam -set IO_CELLS 0 port_mac; synth_ecp5 -nowidelut -top port_mac -json $(MAC_OOC)/port_mac.json"
	OOC_CORE_MHZ=$(CORE_OOC_MHZ) timeout 1800 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
		--pre-pack runs/ooc-mac/clocks.py --seed 1 --json $(MAC_OOC)/port_mac.json \
		--report $(MAC_OOC)/report.json -l $(MAC_OOC)/nextpnr.log
	$(PYTHON) runs/ooc-mac/check_report.py --core $(CORE_OOC_MHZ) $(MAC_OOC)/report.json

# Receive clock losses declared while rx_clk runs, swept over the phase of the edge that
# writes a descriptor and of one that writes a packet word. Two planted faults show that the
# edge watch and the drain check each fail: a packet RAM address changed at the loss, and a
# word of a committed frame changed in the RAM.
TEST_TARGETS += unit-mac-loss
.PHONY: unit-mac-loss
MAC_LOSS := $(MAC_BUILD)/loss

unit-mac-loss:
	$(CORE_CLK_CHECK)
	rm -rf $(MAC_LOSS)
	mkdir -p $(MAC_LOSS)
	timeout 120 iverilog -g2005 -o $(MAC_LOSS)/tb.vvp -P tb_loss_phase.CORE_CLK_KHZ=$(CORE_CLK_KHZ) \
	    sim/unit/mac/tb_loss_phase.v $(MAC_PRIMS) $(MAC_RTL)
	@status=0; \
	for control in "plant_address:ERROR packet RAM write inputs changed" "plant_word frames_only:ERROR frame 0 word 1"; do \
	    arguments=$$(echo "$${control%%:*}" | sed 's/\([a-z_]*\)/+\1/g'); \
	    timeout 120 vvp -n $(MAC_LOSS)/tb.vvp +stop_on_error $$arguments > $(MAC_LOSS)/control.log 2>&1; \
	    if grep -q '^FAIL loss_phase' $(MAC_LOSS)/control.log && grep -qF "$${control#*:}" $(MAC_LOSS)/control.log; then \
	        echo "pass  control '$${control%%:*}' caught"; \
	    else echo "FAIL  control '$${control%%:*}' not caught"; status=1; fi; \
	done; \
	timeout 300 vvp -n $(MAC_LOSS)/tb.vvp > $(MAC_LOSS)/run.log 2>&1; \
	grep ERROR $(MAC_LOSS)/run.log | head -8; grep -E '^(loss_phase|PASS|FAIL)' $(MAC_LOSS)/run.log; \
	echo "every loss in $(MAC_LOSS)/run.log"; \
	grep -q '^PASS loss_phase' $(MAC_LOSS)/run.log && ! grep -q ERROR $(MAC_LOSS)/run.log && exit $$status; exit 1
