PARSER_RTL := rtl/lib/ram_sdp.v rtl/lane/parser_unit.v rtl/lane/parser_directory.v rtl/lane/parser_lane.v
PARSER_BUILD := $(BUILD)/parser
PARSER_SEEDS ?= 2 1 3 4

LINT_TARGETS += lint-parser
TEST_TARGETS += unit-parser
RELEASE_TARGETS += ooc-parser

.PHONY: lint-parser unit-parser ooc-parser

# The units instantiate LUT4 cells and slice multiplexers in their loop when SYNTHESIS is
# defined, so the bench runs once on each side of that choice, the second time with models
# of those cells.
PARSER_LUT_MODEL := sim/unit/parser/LUT4.v sim/unit/parser/PFUMX.v sim/unit/parser/L6MUX21.v

lint-parser:
	timeout 120 verilator --lint-only -Wall --top-module parser_lane $(PARSER_RTL)
	timeout 120 verilator --lint-only -Wall -DSYNTHESIS --top-module parser_lane $(PARSER_LUT_MODEL) $(PARSER_RTL)

PARSER_FRAME_SETS := $(wildcard tests/cases/frames/*.frames)
PARSER_MODEL := $(BUILD)/refmodel/libipfmodel.a

$(PARSER_BUILD)/unit/Vparser_lane: $(PARSER_RTL) sim/unit/parser/tb_parser_lane.cpp $(PARSER_MODEL)
	mkdir -p $(PARSER_BUILD)/unit
	timeout 600 verilator --cc --exe --build -j 2 -O3 -CFLAGS "-O1 -std=c++17 -I$(CURDIR)/model/include" \
		--top-module parser_lane -Mdir $(PARSER_BUILD)/unit $(PARSER_RTL) \
		$(CURDIR)/sim/unit/parser/tb_parser_lane.cpp $(abspath $(PARSER_MODEL)) \
		> $(PARSER_BUILD)/unit/build.log

$(PARSER_BUILD)/unit_luts/Vparser_lane: $(PARSER_RTL) $(PARSER_LUT_MODEL) sim/unit/parser/tb_parser_lane.cpp $(PARSER_MODEL)
	mkdir -p $(PARSER_BUILD)/unit_luts
	timeout 600 verilator --cc --exe --build -j 2 -O3 -CFLAGS "-O1 -std=c++17 -I$(CURDIR)/model/include" \
		-DSYNTHESIS --top-module parser_lane -Mdir $(PARSER_BUILD)/unit_luts $(PARSER_LUT_MODEL) $(PARSER_RTL) \
		$(CURDIR)/sim/unit/parser/tb_parser_lane.cpp $(abspath $(PARSER_MODEL)) \
		> $(PARSER_BUILD)/unit_luts/build.log

unit-parser: $(PARSER_BUILD)/unit/Vparser_lane $(PARSER_BUILD)/unit_luts/Vparser_lane image
	rm -rf $(PARSER_BUILD)/cases && mkdir -p $(PARSER_BUILD)/cases
	$(PYTHON) tests/cases/parser/gen_descriptors.py $(PARSER_BUILD)/cases
	diff -q tests/cases/parser/descriptors.img $(PARSER_BUILD)/cases/descriptors.img
	diff -q tests/cases/parser/descriptors.frames $(PARSER_BUILD)/cases/descriptors.frames
	timeout 120 $(PARSER_BUILD)/unit/Vparser_lane +seed=1 +images=$(IMAGE_DIR) \
		$(addprefix +frames=,$(PARSER_FRAME_SETS) tests/cases/parser/descriptors.frames)
	timeout 120 $(PARSER_BUILD)/unit_luts/Vparser_lane +seed=1 +images=$(IMAGE_DIR) \
		$(addprefix +frames=,$(PARSER_FRAME_SETS) tests/cases/parser/descriptors.frames)

# out-of-context timing on the committed seed (listed first) and three others, two at a time.
# nextpnr exits non-zero when timing fails, so the reports are judged instead.
ooc-parser:
	mkdir -p $(PARSER_BUILD)/ooc
	rm -f $(PARSER_BUILD)/ooc/report_*.json
	timeout 1200 yosys -q -l $(PARSER_BUILD)/ooc/synth.log \
		-p "script flow/ooc/parser_lane.ys; write_json $(PARSER_BUILD)/ooc/parser_lane.json"
	printf '%s\n' $(PARSER_SEEDS) | xargs -P 2 -I SEED sh -c \
		'timeout 2400 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
		--freq $(CORE_OOC_MHZ) --seed SEED --json $(PARSER_BUILD)/ooc/parser_lane.json \
		--report $(PARSER_BUILD)/ooc/report_SEED.json -l $(PARSER_BUILD)/ooc/pnr_SEED.log > /dev/null 2>&1; true'
	$(PYTHON) flow/ooc/check_fmax.py --clock core_clk --target $(CORE_OOC_MHZ) --others 1 \
		$(foreach seed,$(PARSER_SEEDS),$(PARSER_BUILD)/ooc/report_$(seed).json)
