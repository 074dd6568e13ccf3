# planted faults that the checks must catch
mutants:
	$(PYTHON) scripts/mutants.py run --build $(BUILD)/mutants

# a table whose equivalent row gives no reason is refused before any fault is planted
TEST_TARGETS += test-mutants-table
.PHONY: test-mutants-table

test-mutants-table:
	mkdir -p $(BUILD)/mutants-table
	! $(PYTHON) scripts/mutants.py run --table tests/cases/mutants/unreasoned.tsv --build $(BUILD)/mutants-table \
	    > $(BUILD)/mutants-table/run.log 2>&1
	grep -q "an equivalent row needs its reason" $(BUILD)/mutants-table/run.log
	test -z "$$(ls $(BUILD)/mutants-table | grep -v run.log)"
