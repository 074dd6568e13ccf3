REFMODEL_DIR := $(BUILD)/refmodel
REFMODEL_CXX ?= g++
REFMODEL_FLAGS := -std=c++17 -O2 -Wall -Wextra -Wpedantic -Werror -Imodel/include
REFMODEL_SOURCES := $(wildcard model/src/*.cc)
REFMODEL_OBJECTS := $(patsubst model/src/%.cc,$(REFMODEL_DIR)/%.o,$(REFMODEL_SOURCES))
REFMODEL_HEADERS := model/include/ipf_model.h model/tools/frames.h
REFMODEL_TOOLS := $(REFMODEL_DIR)/ipf_model $(REFMODEL_DIR)/ipf_keycheck
FRAME_SETS := $(wildcard tests/cases/frames/*.frames)

.PHONY: refmodel test-refmodel-smoke
TEST_TARGETS += test-refmodel-smoke

refmodel: $(REFMODEL_DIR)/libipfmodel.a $(REFMODEL_TOOLS)

$(REFMODEL_DIR)/%.o: model/src/%.cc $(REFMODEL_HEADERS)
	@mkdir -p $(REFMODEL_DIR)
	$(REFMODEL_CXX) $(REFMODEL_FLAGS) -c $< -o $@

$(REFMODEL_DIR)/libipfmodel.a: $(REFMODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(REFMODEL_DIR)/%: model/tools/%.cc $(REFMODEL_DIR)/libipfmodel.a $(REFMODEL_HEADERS)
	$(REFMODEL_CXX) $(REFMODEL_FLAGS) $< $(REFMODEL_DIR)/libipfmodel.a -o $@


test-refmodel-smoke: refmodel image
	@rm -rf $(REFMODEL_DIR)/smoke && mkdir -p $(REFMODEL_DIR)/smoke
	$(REFMODEL_DIR)/ipf_keycheck $(IMAGE_DIR)/reference.img $(IMAGE_DIR)/reference.map
	$(REFMODEL_DIR)/ipf_keycheck $(IMAGE_DIR)/small.img $(IMAGE_DIR)/small.map
	$(REFMODEL_DIR)/ipf_keycheck $(IMAGE_DIR)/ecc.img $(IMAGE_DIR)/reference.map \
	    --expect-miss 30 > $(REFMODEL_DIR)/smoke/ecc.txt
	cat $(REFMODEL_DIR)/smoke/ecc.txt
	grep -q "1799 hit, 1 missed as expected, 0 failed, [1-9][0-9]* corrected, [1-9][0-9]* double" $(REFMODEL_DIR)/smoke/ecc.txt
	$(PYTHON) tests/cases/frames/gen_frames.py $(REFMODEL_DIR)/smoke
	for set in $(notdir $(FRAME_SETS)); do \
	    diff -q tests/cases/frames/$$set $(REFMODEL_DIR)/smoke/$$set || exit 1; done
	$(PYTHON) tests/cases/frames/check_results.py --model $(REFMODEL_DIR)/ipf_model \
	    --images $(IMAGE_DIR) $(FRAME_SETS)
	@echo "reference model smoke passed"
