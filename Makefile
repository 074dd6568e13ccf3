# top-level targets; each area adds its rules in mk/
BUILD ?= build
PYTHON ?= python3

.PHONY: all lint sim test synth pack pnr release model clean
all: lint test sim synth pack

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
