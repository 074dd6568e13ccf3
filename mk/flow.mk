# synthesis, packing and place and route of the whole design
RTL_SOURCES := $(shell find rtl -name '*.v' | sort)
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
DEVICE_FLAGS := --85k --package CABGA756 --speed 8
LPF_FILES := constraints/pins.lpf constraints/timing.lpf
SEED ?= 1

synth: $(SYNTH_DIR)/ipf_top.json

$(SYNTH_DIR)/ipf_top.json: $(RTL_SOURCES)
	mkdir -p $(SYNTH_DIR)
	timeout 3600 yosys -q -l $(SYNTH_DIR)/yosys.log \
	    -p "read_verilog -Irtl/lib $(RTL_SOURCES)" \
	    -p "synth_ecp5 -nowidelut -top ipf_top -json $@.tmp" \
	    -p "tee -o $(SYNTH_DIR)/utilization.txt stat"
	mv $@.tmp $@

pack: $(SYNTH_DIR)/ipf_top.json $(LPF_FILES)
	mkdir -p $(PNR_DIR)
	timeout 1800 nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --pack-only --log $(PNR_DIR)/pack.log
	$(PYTHON) scripts/check_pack.py $(PNR_DIR)/pack.log

pnr: $(PNR_DIR)/seed$(SEED)/ipf_top.config

$(PNR_DIR)/seed%/ipf_top.config: $(SYNTH_DIR)/ipf_top.json $(LPF_FILES)
	mkdir -p $(dir $@)
	timeout 10800 nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --placer static --seed $* --textcfg $@.tmp \
	    --report $(dir $@)report.json --detailed-timing-report \
	    --placed-svg $(dir $@)placement.svg --log $(dir $@)nextpnr.log
	mv $@.tmp $@

bitstream: $(PNR_DIR)/seed$(SEED)/ipf_top.config
	ecppack --compress $< $(PNR_DIR)/seed$(SEED)/ipf_top.bit
