IPFC := $(PYTHON) tools/ipfc/ipfc.py
IPFC_SOURCES := $(wildcard tools/ipfc/*.py)
IMAGE_DIR := $(BUILD)/image
REFERENCE_GRAPH := tests/cases/graph/reference.graph
CORNER_IMAGES := $(addprefix $(IMAGE_DIR)/,cyclic.img oddlen.img nodes64.img)

.PHONY: image test-compiler-smoke
TEST_TARGETS += test-compiler-smoke

image: $(IMAGE_DIR)/reference.img $(IMAGE_DIR)/small.img $(IMAGE_DIR)/ecc.img $(CORNER_IMAGES)

$(IMAGE_DIR)/%.img: tests/cases/rules/%.rules $(REFERENCE_GRAPH) $(IPFC_SOURCES)
	@mkdir -p $(IMAGE_DIR)
	$(IPFC) --graph $(REFERENCE_GRAPH) --rules $< -o $@ --map $(IMAGE_DIR)/$*.map

# the reference rules with the bit errors that the ecc frame set names
$(IMAGE_DIR)/ecc.img: tests/cases/frames/ecc.frames tests/cases/rules/reference.rules $(REFERENCE_GRAPH) $(IPFC_SOURCES)
	@mkdir -p $(IMAGE_DIR)
	$(IPFC) --graph $(REFERENCE_GRAPH) --rules tests/cases/rules/reference.rules \
	    --inject-ecc $$(sed -n 's/^# inject-ecc: //p' $<) -o $@

$(CORNER_IMAGES): $(IMAGE_DIR)/%.img: tests/cases/graph/%.graph $(IPFC_SOURCES)
	@mkdir -p $(IMAGE_DIR)
	$(IPFC) --graph $< -o $@

# committed inputs must match their generators, the 2,048-rule set and the
# tag clash must be refused without output, and a rebuild must be identical
test-compiler-smoke: image
	@rm -rf $(BUILD)/compiler/smoke && mkdir -p $(BUILD)/compiler/smoke
	$(PYTHON) tests/cases/rules/gen_rules.py $(BUILD)/compiler/smoke
	$(PYTHON) tests/cases/graph/gen_graphs.py $(BUILD)/compiler/smoke
	for name in reference overfull small tagclash; do \
	    diff -q tests/cases/rules/$$name.rules $(BUILD)/compiler/smoke/$$name.rules || exit 1; done
	diff -q tests/cases/graph/nodes64.graph $(BUILD)/compiler/smoke/nodes64.graph
	for name in overfull tagclash; do \
	    if $(IPFC) --graph $(REFERENCE_GRAPH) --rules tests/cases/rules/$$name.rules \
	        -o $(BUILD)/compiler/smoke/$$name.img 2>$(BUILD)/compiler/smoke/$$name.err; then \
	        echo "$$name.rules was accepted"; exit 1; fi; \
	    grep -q "error: \(cannot place\|rules 0 and 1 share a bucket\)" $(BUILD)/compiler/smoke/$$name.err || exit 1; \
	    test ! -e $(BUILD)/compiler/smoke/$$name.img || exit 1; done
	$(IPFC) --graph $(REFERENCE_GRAPH) --rules tests/cases/rules/reference.rules \
	    -o $(BUILD)/compiler/smoke/again.img --map $(BUILD)/compiler/smoke/again.map
	cmp $(IMAGE_DIR)/reference.img $(BUILD)/compiler/smoke/again.img
	cmp $(IMAGE_DIR)/reference.map $(BUILD)/compiler/smoke/again.map
	@echo "compiler smoke passed"
