# each area adds its rules in mk/ and appends its targets to these lists
BUILD ?= build
PYTHON ?= python3
LINT_TARGETS :=
TEST_TARGETS :=
SIM_TARGETS :=
RELEASE_TARGETS :=

# core clock in kHz, read from the core pll as the flow check reads it, for every bench that drives core_clk
CORE_CLK_KHZ := $(shell $(PYTHON) scripts/pll_clock.py rtl/ipf_clocks.v u_core_pll)
CORE_CLK_CHECK = @test -n "$(CORE_CLK_KHZ)" || { echo "FAIL no core clock read from u_core_pll in rtl/ipf_clocks.v"; exit 1; }

.PHONY: all lint sim test synth pack pnr release model clean
all: lint test sim synth pack

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)
test: $(TEST_TARGETS)
sim: $(SIM_TARGETS)

clean:
	rm -rf $(BUILD)/*
