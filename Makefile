# each area adds its rules in mk/ and appends its targets to these lists
BUILD ?= build
PYTHON ?= python3
LINT_TARGETS :=
TEST_TARGETS :=
SIM_TARGETS :=
RELEASE_TARGETS :=

.PHONY: all lint sim test synth pack pnr release model clean
all: lint test sim synth pack

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)
test: $(TEST_TARGETS)
sim: $(SIM_TARGETS)

clean:
	rm -rf $(BUILD)/*
