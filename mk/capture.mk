# capture path: unit test and out-of-context timing of both sides
CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_RTL := rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/ram_sdp_dual_clock.v \
    rtl/capture/capture_copy.v rtl/capture/capture_core.v rtl/capture/capture_sdram.v rtl/capture/capture_path.v
CAPTURE_BENCH := sim/prims/oddrx1f.v sim/prims/bb.v sim/sdram/sdram_model.v rtl/sdram/sdram_controller.v \
    rtl/sdram/sdram_io.v sim/unit/capture/capture_tb.sv

LINT_TARGETS += lint-capture
TEST_TARGETS += unit-capture
RELEASE_TARGETS += ooc-capture
.PHONY: lint-capture unit-capture ooc-capture

lint-capture:
	timeout 120 verilator --lint-only -Wall -Wno-DECLFILENAME --top-module capture_path $(CAPTURE_RTL)

# bench build at the core clock of the image: folder, then verilator parameters
define capture_bench
	$(CORE_CLK_CHECK)
	rm -rf $(CAPTURE_BUILD)/$(1)
	mkdir -p $(CAPTURE_BUILD)/$(1)
	timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	    --top-module capture_tb -Mdir $(CAPTURE_BUILD)/$(1) -o Vcapture_tb -CFLAGS -O1 -GCORE_CLK_KHZ=$(CORE_CLK_KHZ) $(2) \
	    $(CAPTURE_RTL) $(CAPTURE_BENCH) > $(CAPTURE_BUILD)/$(1).build.log 2>&1 \
	    || (tail -20 $(CAPTURE_BUILD)/$(1).build.log; exit 1)
endef

# one run: folder, log name, plusargs
define capture_run
	timeout 120 $(CAPTURE_BUILD)/$(1)/Vcapture_tb $(3) > $(CAPTURE_BUILD)/$(2).log; status=$$?; \
	    grep -v '^- ' $(CAPTURE_BUILD)/$(2).log; test $$status -eq 0 && grep -q '^PASS capture_tb$$' $(CAPTURE_BUILD)/$(2).log
endef

# the stand-in on three seeds with different waits and ready gaps, then the real controller
unit-capture: unit-capture-flush
	$(call capture_bench,unit,)
	$(call capture_bench,real,-GREAL_SDRAM=1)
	$(call capture_run,unit,seed1,+seed=1)
	$(call capture_run,unit,seed2,+seed=2 +wait=9 +ready=3 +shortest=64)
	$(call capture_run,unit,seed3,+seed=3 +wait=1 +ready=15)
	$(call capture_run,real,real,+seed=4)

# each side placed and routed alone, a third faster than its clock; nextpnr stops with an error on a
# missed target, so its report is read either way and a missing report fails
CAPTURE_OOC := $(CAPTURE_BUILD)/ooc
CAPTURE_OOC_RTL_capture_core := rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/capture/capture_copy.v \
    rtl/capture/capture_core.v
CAPTURE_OOC_RTL_capture_sdram := rtl/lib/sync_bit.v rtl/capture/capture_sdram.v
CAPTURE_OOC_FREQ_capture_core = $(CORE_OOC_MHZ)
CAPTURE_OOC_FREQ_capture_sdram := 134

ooc-capture: $(CAPTURE_OOC)/capture_core.summary $(CAPTURE_OOC)/capture_sdram.summary
	@cat $^

# flow.mk is read after this file, so its grade stamp is named by path here
$(CAPTURE_OOC)/%.summary: $(CAPTURE_RTL) $(BUILD)/speed
	mkdir -p $(CAPTURE_OOC)
	rm -f $@ $(CAPTURE_OOC)/$*.report.json
	timeout 600 yosys -q -l $(CAPTURE_OOC)/$*.yosys.log -p "read_verilog $(CAPTURE_OOC_RTL_$*)" \
	    -p "synth_ecp5 -nowidelut -top $* -json $(CAPTURE_OOC)/$*.json" -p "tee -q -o $(CAPTURE_OOC)/$*.stat stat"
	timeout 1200 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --json $(CAPTURE_OOC)/$*.json --freq $(CAPTURE_OOC_FREQ_$*) --report $(CAPTURE_OOC)/$*.report.json \
	    --log $(CAPTURE_OOC)/$*.pnr.log > /dev/null || echo "nextpnr-ecp5 failed, see $(CAPTURE_OOC)/$*.pnr.log"
	$(PYTHON) -c "import json, sys; r = json.load(open('$(CAPTURE_OOC)/$*.report.json')); \
	    f = r['fmax']['clk']; u = r['utilization']; \
	    line = '$* clk: %.1f MHz against %g MHz, %d LUTs, %d FFs' % (f['achieved'], f['constraint'], \
	        u['TRELLIS_COMB']['used'], u['TRELLIS_FF']['used']); \
	    print(line); sys.exit(0 if abs(f['constraint'] - $(CAPTURE_OOC_FREQ_$*)) < 0.01 and f['achieved'] >= f['constraint'] else 1)" \
	    > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# a RING_READ write at each core cycle from two before to four after the ring_flushed pulse, with host_core
CAPTURE_FLUSH_RTL := $(CAPTURE_RTL) rtl/host/table_loader.v rtl/host/host_core.v
CAPTURE_FLUSH_BENCH := sim/prims/oddrx1f.v sim/prims/bb.v sim/sdram/sdram_model.v rtl/sdram/sdram_controller.v \
    rtl/sdram/sdram_io.v sim/unit/capture/flush_tb.sv

.PHONY: unit-capture-flush

unit-capture-flush:
	$(CORE_CLK_CHECK)
	rm -rf $(CAPTURE_BUILD)/flush
	mkdir -p $(CAPTURE_BUILD)/flush
	timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	    --top-module flush_tb -Mdir $(CAPTURE_BUILD)/flush -o Vflush_tb -CFLAGS -O1 -GCORE_CLK_KHZ=$(CORE_CLK_KHZ) \
	    $(CAPTURE_FLUSH_RTL) $(CAPTURE_FLUSH_BENCH) > $(CAPTURE_BUILD)/flush.build.log 2>&1 \
	    || (tail -20 $(CAPTURE_BUILD)/flush.build.log; exit 1)
	timeout 120 $(CAPTURE_BUILD)/flush/Vflush_tb > $(CAPTURE_BUILD)/flush.log; status=$$?; \
	    grep -v '^- ' $(CAPTURE_BUILD)/flush.log; test $$status -eq 0 && grep -q '^PASS flush_tb$$' $(CAPTURE_BUILD)/flush.log
