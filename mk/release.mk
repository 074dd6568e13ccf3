RELEASE_BUILD := $(BUILD)/release
RELEASE_RTL := $(sort $(shell find rtl -name '*.v'))

RELEASE_TARGETS += four-state-top

.PHONY: four-state-top

# ipf_top in Icarus after reset with idle pins, then a copy with one register left without
# reset, which the run must catch
four-state-top: $(RELEASE_RTL) sim/release/tb_four_state_top.v sim/release/run_four_state.py
	timeout 900 $(PYTHON) sim/release/run_four_state.py --build $(RELEASE_BUILD)/four-state --limit 600
