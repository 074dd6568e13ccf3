# lane: gatherer, window ring, extractor, verdict queue, forwarder
LINT_TARGETS += lint-lane
TEST_TARGETS += unit-lane
RELEASE_TARGETS += ooc-lane

LANE_DIR := $(BUILD)/lane
LANE_UNITS := gatherer window_ring extractor verdict_queue forwarder
LANE_RTL := $(addprefix rtl/lane/,$(addsuffix .v,$(LANE_UNITS))) rtl/lib/ram_sdp.v
LANE_STUBS := sim/unit/lane/stub_parser_lane.v sim/unit/lane/stub_classifier.v
LANE_MODELS := sim/unit/lane/stub_rx_buffer.v sim/unit/lane/stub_tx_buffer.v
LANE_DEFINES := -DLANE_PARSER=stub_parser_lane -DLANE_CLASSIFIER=stub_classifier
LANE_NEIGHBOURS := rtl/lane/parser_lane.v rtl/lane/parser_unit.v rtl/lane/parser_directory.v $(sort $(wildcard rtl/classify/*.v))

.PHONY: lint-lane unit-lane ooc-lane

lint-lane:
	for unit in $(LANE_UNITS); do \
	    timeout 120 verilator --lint-only -Wall --top-module $$unit $(LANE_RTL) || exit 1; \
	done
	timeout 120 verilator --lint-only -Wall -Isim/unit/lane $(LANE_DEFINES) --top-module lane \
	    sim/unit/lane/stubs.vlt rtl/lane/lane.v $(LANE_RTL) $(LANE_STUBS)
	timeout 120 verilator --lint-only -Wall --top-module lane rtl/lane/lane.v $(LANE_RTL) \
	    $(LANE_NEIGHBOURS)
	timeout 120 verilator --lint-only -Wall --top-module ooc_lane sim/unit/lane/ooc_lane.v $(LANE_RTL)

unit-lane:
	mkdir -p $(LANE_DIR)
	timeout 60 iverilog -g2005 -o $(LANE_DIR)/tb_extractor sim/unit/lane/tb_extractor.v $(LANE_RTL)
	timeout 120 vvp -n $(LANE_DIR)/tb_extractor > $(LANE_DIR)/tb_extractor.log; \
	    status=$$?; tail -5 $(LANE_DIR)/tb_extractor.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_extractor$$' $(LANE_DIR)/tb_extractor.log
	for index in 0 1; do \
	    timeout 60 iverilog -g2005 -o $(LANE_DIR)/tb_lane$$index -Isim/unit/lane $(LANE_DEFINES) \
	        -DLANE_INDEX=$$index sim/unit/lane/tb_lane.v rtl/lane/lane.v $(LANE_RTL) $(LANE_STUBS) \
	        $(LANE_MODELS) || exit 1; \
	    timeout 120 vvp -n $(LANE_DIR)/tb_lane$$index > $(LANE_DIR)/tb_lane$$index.log; \
	    status=$$?; echo "lane $$index"; tail -10 $(LANE_DIR)/tb_lane$$index.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_lane$$' $(LANE_DIR)/tb_lane$$index.log || exit 1; \
	done

# short cancelled frames through the receive MAC and buffer into the gatherer, each bit of a
# crossing routed with its own delay up to the 8.0 ns bound
TEST_TARGETS += unit-lane-cancel
LANE_CANCEL_SOURCES := sim/unit/lane/tb_short_cancel.v sim/unit/lane/sync_bit_routed.v rtl/lane/gatherer.v \
    rtl/mac/mac_rx.v rtl/mac/rx_buffer.v rtl/lib/ram_sdp_dual_clock.v

# Each run is a clock in kHz, the least number of cases with the published pointer behind the last
# descriptor taken, and its defines. The first run is at the core clock of the image. The second is a
# margin case at 120 MHz, the lane's own timing target on grade 8 and still below rx_clk, because only
# there does the pointer fall behind often enough to require at least 100 such cases, and without the
# DR-17 guard a window then opens before its frame has published a word.
LANE_CANCEL_RUNS := $(CORE_CLK_KHZ):0: 120000:100:-DMARGIN_CASE

.PHONY: unit-lane-cancel

unit-lane-cancel:
	$(CORE_CLK_CHECK)
	mkdir -p $(LANE_DIR)/cancel
	for run in $(LANE_CANCEL_RUNS); do \
	    clock=$${run%%:*}; rest=$${run#*:}; least=$${rest%%:*}; defines=$${rest#*:}; \
	    timeout 60 iverilog -g2005 -o $(LANE_DIR)/cancel/tb_short_cancel_$$clock -s tb_short_cancel \
	        -DCORE_KHZ=$$clock -DROUTE_BOUND=8000 -DMIN_BEHIND=$$least $$defines $(LANE_CANCEL_SOURCES) || exit 1; \
	    timeout 300 vvp -n $(LANE_DIR)/cancel/tb_short_cancel_$$clock > $(LANE_DIR)/cancel/tb_short_cancel_$$clock.log; \
	    status=$$?; cat $(LANE_DIR)/cancel/tb_short_cancel_$$clock.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_short_cancel$$' $(LANE_DIR)/cancel/tb_short_cancel_$$clock.log \
	        || exit 1; \
	done

# out-of-context timing of the lane's own units, two seeds at a time
LANE_SEEDS ?= 1 2

ooc-lane:
	mkdir -p $(LANE_DIR)/ooc
	timeout 120 verilator --lint-only -Wall --top-module ooc_lane sim/unit/lane/ooc_lane.v $(LANE_RTL)
	rm -f $(LANE_DIR)/ooc/report_*.json
	timeout 1200 yosys -q -l $(LANE_DIR)/ooc/synth.log \
	    -p "read_verilog sim/unit/lane/ooc_lane.v $(LANE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top ooc_lane -json $(LANE_DIR)/ooc/ooc_lane.json" \
	    -p "tee -o $(LANE_DIR)/ooc/utilization.txt stat"
	set -e; for seed in $(LANE_SEEDS); do \
	    timeout 2400 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	        --freq $(CORE_OOC_MHZ) --seed $$seed --json $(LANE_DIR)/ooc/ooc_lane.json \
	        --report $(LANE_DIR)/ooc/report_$$seed.json -l $(LANE_DIR)/ooc/pnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc/check_fmax.py --clock core_clk --target $(CORE_OOC_MHZ) \
	    $(foreach seed,$(LANE_SEEDS),$(LANE_DIR)/ooc/report_$(seed).json)

# the lane with the real parser lane and classifier against the reference model,
# one run per table image and its frame sets
TEST_TARGETS += unit-lane-model
LANE_MODEL_RUNS := reference/deep+illegal+malformed+rules+truncated+unknown small/mixed ecc/ecc \
    cyclic/cyclic nodes64/nodes64 oddlen/oddlen

.PHONY: unit-lane-model

unit-lane-model: refmodel image
	mkdir -p $(LANE_DIR)/model
	for index in 0 1; do \
	    timeout 60 iverilog -g2005 -o $(LANE_DIR)/model/tb_lane_model$$index -DLANE_INDEX=$$index \
	        -DVECTORS=\"$(LANE_DIR)/model/lane$${index}_\" sim/unit/lane/tb_lane_model.v rtl/lane/lane.v \
	        $(LANE_RTL) $(LANE_NEIGHBOURS) || exit 1; \
	done
	for run in $(LANE_MODEL_RUNS); do \
	    image=$${run%%/*}; \
	    sets=$$(echo $${run#*/} | tr + '\n' | sed 's|.*|tests/cases/frames/&.frames|'); \
	    for index in 0 1; do \
	        $(PYTHON) sim/unit/lane/lane_vectors.py --model $(REFMODEL_DIR)/ipf_model \
	            --image $(IMAGE_DIR)/$$image.img --lane $$index --out $(LANE_DIR)/model/lane$${index}_ \
	            $$sets || exit 1; \
	        timeout 120 vvp -n $(LANE_DIR)/model/tb_lane_model$$index > $(LANE_DIR)/model/$$image$$index.log; \
	        status=$$?; grep -h 'checked against' $(LANE_DIR)/model/$$image$$index.log; \
	        test $$status -eq 0 && grep -q '^PASS tb_lane_model$$' $(LANE_DIR)/model/$$image$$index.log || exit 1; \
	    done; \
	done
