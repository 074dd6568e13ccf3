# registers that synthesis merged into shared flip-flops, in the whole design and in a fixture
MERGED_DIR := $(BUILD)/merged_registers
MERGED_CASES := tests/cases/merged_registers
REGISTER_SELECT := t:$$*dff* t:$$dlatch* %u %x:+[Q]

TEST_TARGETS += unit-merged-registers
.PHONY: merged-registers unit-merged-registers

# The netlist is not rebuilt here, because synthesis takes minutes. The register list comes
# from the RTL after proc, before any optimization could merge a register.
merged-registers:
	@test -f $(SYNTH_DIR)/ipf_top.json || { echo "$(SYNTH_DIR)/ipf_top.json is missing, run make synth"; exit 1; }
	@if [ -n "$$(find $(RTL_SOURCES) -newer $(SYNTH_DIR)/ipf_top.json)" ]; then \
	    echo "$(SYNTH_DIR)/ipf_top.json is older than the RTL, run make synth"; exit 1; fi
	mkdir -p $(MERGED_DIR)
	timeout 600 yosys -q -p "read_verilog -Irtl/lib $(RTL_SOURCES)" -p "hierarchy -top ipf_top; proc; flatten" \
	    -p 'select $(REGISTER_SELECT); write_json -selected $(MERGED_DIR)/ipf_top.registers.json'
	status=0; \
	$(PYTHON) scripts/find_merged_registers.py $(SYNTH_DIR)/ipf_top.json --registers $(MERGED_DIR)/ipf_top.registers.json \
	    --apart $(MERGED_CASES)/ipf_top.tsv > $(MERGED_DIR)/ipf_top.txt || status=$$?; \
	cat $(MERGED_DIR)/ipf_top.txt; exit $$status

# the fixture's unkept copies must be caught, its kept copies must pass
unit-merged-registers: scripts/find_merged_registers.py $(MERGED_CASES)/twin_copies.v $(MERGED_CASES)/twin_copies.tsv
	mkdir -p $(MERGED_DIR)
	set -e; for top in twin_copies twin_copies_kept; do \
	    timeout 300 yosys -q -p "read_verilog $(MERGED_CASES)/twin_copies.v" \
	        -p "synth_ecp5 -nowidelut -top $$top -json $(MERGED_DIR)/$$top.json"; \
	    timeout 300 yosys -q -p "read_verilog $(MERGED_CASES)/twin_copies.v" -p "hierarchy -top $$top; proc; flatten" \
	        -p 'select $(REGISTER_SELECT); write_json -selected $(MERGED_DIR)/'$$top'.registers.json'; \
	done
	if $(PYTHON) scripts/find_merged_registers.py $(MERGED_DIR)/twin_copies.json \
	        --registers $(MERGED_DIR)/twin_copies.registers.json --apart $(MERGED_CASES)/twin_copies.tsv \
	        > $(MERGED_DIR)/twin_copies.txt; then \
	    cat $(MERGED_DIR)/twin_copies.txt; echo "the merged copies were not caught"; exit 1; fi
	grep -q "^error: " $(MERGED_DIR)/twin_copies.txt
	grep -q "left_copy\[3:0\]" $(MERGED_DIR)/twin_copies.txt
	grep -q "right_copy\[3:0\]" $(MERGED_DIR)/twin_copies.txt
	grep -q "on the flip-flop of the process at .*twin_copies.v" $(MERGED_DIR)/twin_copies.txt
	! grep -q mirror_value $(MERGED_DIR)/twin_copies.txt
	$(PYTHON) scripts/find_merged_registers.py $(MERGED_DIR)/twin_copies_kept.json \
	    --registers $(MERGED_DIR)/twin_copies_kept.registers.json --apart $(MERGED_CASES)/twin_copies.tsv \
	    > $(MERGED_DIR)/twin_copies_kept.txt
	grep -q "^merged: " $(MERGED_DIR)/twin_copies_kept.txt
	! grep -q "^error: \|_copy\|mirror_value" $(MERGED_DIR)/twin_copies_kept.txt
	if $(PYTHON) scripts/find_merged_registers.py $(MERGED_DIR)/missing.json \
	        --registers $(MERGED_DIR)/twin_copies.registers.json --apart $(MERGED_CASES)/twin_copies.tsv 2>/dev/null; then \
	    echo "a missing netlist passed"; exit 1; fi
	@echo "merged register check: fixture caught, kept copies passed"
