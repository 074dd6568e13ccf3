# the crossing check on a routed log and report written for it, once as routed and once per fault
CROSSINGS_DIR := $(BUILD)/crossings

TEST_TARGETS += unit-crossings
.PHONY: unit-crossings

# the check takes the stage counts of sync_bit, reset_sync and reset_sync_clocked from their defaults
unit-crossings: scripts/check_crossings.py tests/cases/crossings/make_cases.py
	@if grep -rnE '^\s*(reset_sync(_clocked)?\s*#|sync_bit\s*#\s*\(\s*\.STAGES\s*\(\s*[^2 ])' rtl; then \
	    echo "a synchronizer overrides its stage count, which the crossing check does not know"; exit 1; fi
	rm -rf $(CROSSINGS_DIR)
	mkdir -p $(CROSSINGS_DIR)
	$(PYTHON) tests/cases/crossings/make_cases.py $(CROSSINGS_DIR)
	@status=0; for name in $$(cut -f1 $(CROSSINGS_DIR)/cases.tsv); do \
	    expected=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$2 }' $(CROSSINGS_DIR)/cases.tsv); \
	    $(PYTHON) scripts/check_crossings.py $(CROSSINGS_DIR)/$$name/nextpnr.log $(CROSSINGS_DIR)/$$name/report.json \
	        $(CROSSINGS_DIR)/$$name/routed.json --speed $(SPEED) \
	        > $(CROSSINGS_DIR)/$$name.txt; code=$$?; \
	    if [ -z "$$expected" ]; then \
	        if [ $$code -eq 0 ]; then echo "$$name: passed"; else echo "$$name: FAILED, it must pass"; status=1; fi; \
	    elif [ $$code -eq 1 ] && grep -qF -- "$$expected" $(CROSSINGS_DIR)/$$name.txt; then \
	        echo "$$name: rejected as expected"; \
	    else echo "$$name: NOT rejected for '$$expected'"; status=1; fi; \
	done; \
	echo "crossing check cases: status $$status"; exit $$status

# the LUT RAM read bound on a real route: two port MACs out of context at the flow's grade and core clock
LUTRAM_PROBE := $(BUILD)/lutram_probe
LUTRAM_PROBE_RTL := rtl/lib/reset_sync.v rtl/lib/reset_sync_clocked.v rtl/lib/sync_bit.v rtl/lib/toggle_sync.v rtl/lib/ram_sdp_dual_clock.v \
	$(sort $(wildcard rtl/mac/*.v)) tests/cases/crossings/lutram_probe.v
.PHONY: lutram-probe

lutram-probe: scripts/check_crossings.py tests/cases/crossings/probe_clocks.py
	rm -rf $(LUTRAM_PROBE)
	mkdir -p $(LUTRAM_PROBE)
	timeout 900 yosys -q -l $(LUTRAM_PROBE)/yosys.log -p "read_verilog $(LUTRAM_PROBE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top lutram_probe -json $(LUTRAM_PROBE)/lutram_probe.json"
	PROBE_CORE_MHZ=$(CORE_MHZ) timeout 1800 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --router router2 --pre-pack tests/cases/crossings/probe_clocks.py --seed 1 \
	    --json $(LUTRAM_PROBE)/lutram_probe.json --report $(LUTRAM_PROBE)/report.json --detailed-timing-report \
	    --write $(LUTRAM_PROBE)/routed.json --log $(LUTRAM_PROBE)/nextpnr.log > $(LUTRAM_PROBE)/nextpnr.out 2>&1
	$(PYTHON) scripts/check_crossings.py $(LUTRAM_PROBE)/nextpnr.log $(LUTRAM_PROBE)/report.json \
	    $(LUTRAM_PROBE)/routed.json --speed $(SPEED) --lutram-only
