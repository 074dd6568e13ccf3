# lint of the whole design and of the flow settings
LINT_TARGETS += lint-rtl flowcheck

lint-rtl:
	timeout 600 verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --timescale 1ps/1ps -Irtl/lib \
	    --top-module ipf_top $(shell find rtl -name '*.v' | sort) $(wildcard sim/prims/*.v)

flowcheck:
	$(PYTHON) scripts/check_flow.py
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_flow.py --timing tests/cases/flow/timing_block.lpf > $(BUILD)/flowcheck_block.txt
	grep -q "line not understood: BLOCK RESETPATHS;" $(BUILD)/flowcheck_block.txt
	$(PYTHON) tests/flow/test_region_rules.py
	$(PYTHON) tests/flow/test_region_rule_cases.py
	! $(PYTHON) tests/flow/test_region_rule_cases.py tests/cases/flow/region_rule_cases_bad.json > $(BUILD)/flowcheck_region_cases_bad.txt
	grep -q "^FAIL right lane from column 56 marked as passing: unexpected problem: region right_lane" $(BUILD)/flowcheck_region_cases_bad.txt
