# memory writes that an asynchronous reset can cut while the contents are still read, on a
# case that must fail, a case that must pass and the whole design
MEMORY_RESETS_DIR := $(BUILD)/memory_resets
MEMORY_RESETS_CASES := tests/cases/memory_resets

TEST_TARGETS += test-memory-resets
.PHONY: test-memory-resets

# The hold wires of ipf_top are taken as inputs, so that a reset of each domain alone is seen.
# Rule statistics keep their counts through every reset. active_bank and tables_valid change
# only on a commit, which a core reset stops, so they pick a bank but read nothing on. Every
# capture job queued while the SDRAM side is held goes stale and is dropped. A capture FIFO word
# is written at the fill pointer, past the committed entries that the SDRAM side takes, and a
# core reset takes the fill pointer back to the committed one.
MEMORY_RESETS_FLAGS := --free '*_reset_hold' --keep 'u_rule_stats\.counts\.' \
	--still 'u_core\.(active_bank|tables_valid)$$' \
	--dropped 'u_capture\.u_core\.copies\[[01]\]\.u_copy\.job_=sdram_reset_hold' \
	--beyond-commit 'u_capture\.fifos\[[01]\]\.u_fifo\.memory'

test-memory-resets: scripts/check_memory_resets.py $(RTL_SOURCES)
	rm -rf $(MEMORY_RESETS_DIR)
	mkdir -p $(MEMORY_RESETS_DIR)
	@$(PYTHON) scripts/check_memory_resets.py --top pointer_bad --netlist $(MEMORY_RESETS_DIR)/pointer_bad.json \
	    --keep '^counts$$' rtl/lib/reset_sync.v $(MEMORY_RESETS_CASES)/pointer_bad.v > $(MEMORY_RESETS_DIR)/pointer_bad.txt; \
	code=$$?; cat $(MEMORY_RESETS_DIR)/pointer_bad.txt; \
	if [ $$code -eq 1 ] && grep -q '^FAIL queue write 0 address from write_pointer' $(MEMORY_RESETS_DIR)/pointer_bad.txt \
	    && grep -q '^FAIL counts write 0 enable from count_valid' $(MEMORY_RESETS_DIR)/pointer_bad.txt; then \
	    echo "pointer_bad: rejected as expected"; else echo "pointer_bad: NOT rejected"; exit 1; fi
	@$(PYTHON) scripts/check_memory_resets.py --top pointer_good --netlist $(MEMORY_RESETS_DIR)/pointer_good.json \
	    --keep '^counts$$' --list rtl/lib/reset_sync.v $(MEMORY_RESETS_CASES)/pointer_good.v \
	    || { echo "pointer_good: FAILED, it must pass"; exit 1; }
	@echo "pointer_good: passed"
	@timeout 600 $(PYTHON) scripts/check_memory_resets.py --top ipf_top --netlist $(MEMORY_RESETS_DIR)/ipf_top.json \
	    $(MEMORY_RESETS_FLAGS) --list --readers $(RTL_SOURCES) > $(MEMORY_RESETS_DIR)/ipf_top.txt; \
	code=$$?; grep -v '^pass ' $(MEMORY_RESETS_DIR)/ipf_top.txt; \
	echo "every verdict in $(MEMORY_RESETS_DIR)/ipf_top.txt"; exit $$code
