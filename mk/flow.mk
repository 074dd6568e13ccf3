# synthesis, packing and place and route of the whole design
RTL_SOURCES := $(shell find rtl -name '*.v' | sort)
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr

# speed grade, and the core_clk target of each grade
SPEED ?= 7
CORE_MHZ_7 := 80
CORE_MHZ_8 := 90
CORE_MHZ := $(CORE_MHZ_$(SPEED))
ifeq ($(CORE_MHZ),)
$(error SPEED=$(SPEED) is not a speed grade of the flow, use 7 or 8)
endif
DEVICE_FLAGS := --85k --package CABGA756 --speed $(SPEED)

# Units alone are timed a third above their clock. The core_clk figure is rounded up to
# 0.1 MHz, so grade 7 gives 106.7 MHz and grade 8 120 MHz.
CORE_OOC_MHZ := $(shell awk 'BEGIN { printf "%g", int($(CORE_MHZ) * 40 / 3 + 0.999) / 10 }')

# the grade of the last run in this build folder, rewritten only when it changes, so that
# results of the other grade are made again
SPEED_STAMP := $(BUILD)/speed

$(SPEED_STAMP): FORCE
	mkdir -p $(BUILD)
	echo $(SPEED) | cmp -s - $@ || echo $(SPEED) > $@

FORCE:

LPF_FILES := constraints/pins.lpf constraints/timing.lpf
SEED ?= 1

# further nextpnr options of a full route, empty in the release; an investigation sets, for
# example, --router2-heatmap to have router2 write its congestion maps at every iteration
PNR_EXTRA ?=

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

# router2 runs with its alternative weights, with which the congestion in the field vector
# rows came down to a few wires where the default weights turned back at about 150, with
# a present congestion cost that grows in each iteration (flow/router_settings.py), and with
# timing-driven ripup, which took the committed seed's worst paths off their detours (run 42)
$(PNR_DIR)/ipf_top.json: $(SYNTH_DIR)/ipf_top.json flow/router_settings.py
	mkdir -p $(PNR_DIR)
	$(PYTHON) flow/router_settings.py $< $@.tmp
	mv $@.tmp $@

$(PNR_DIR)/seed%/ipf_top.config: $(PNR_DIR)/ipf_top.json $(LPF_FILES) flow/floorplan.py flow/rx_clock_buffers.py \
        flow/synchronizers.py flow/placement_report.py flow/rx_clock_delays.py flow/sdram_io_delays.py \
        flow/qspi_io_delays.py $(SPEED_STAMP)
	mkdir -p $(dir $@)
	date +%s > $(dir $@)start
	RX_CLOCK_DELAYS=$(dir $@)rx_clock_delays.json SDRAM_IO_DELAYS=$(dir $@)sdram_io_delays.json \
	QSPI_IO_DELAYS=$(dir $@)qspi_io_delays.json QSPI_IO_SPEED=$(SPEED) PLACEMENT_REPORT=$(dir $@) \
	timeout 10800 nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --pre-route flow/rx_clock_buffers.py --pre-route flow/synchronizers.py --pre-route flow/placement_report.py \
	    --post-route flow/rx_clock_delays.py --post-route flow/sdram_io_delays.py --post-route flow/qspi_io_delays.py \
	    --pre-place flow/floorplan.py --placer static --router router2 --router2-alt-weights --tmg-ripup --seed $* --textcfg $@.tmp \
	    $(PNR_EXTRA) --report $(dir $@)report.json --detailed-timing-report \
	    --write $(dir $@)routed.json --log $(dir $@)nextpnr.log
	echo $$(( $$(date +%s) - $$(cat $(dir $@)start) )) > $(dir $@)runtime
	mv $@.tmp $@

# every figure of a run, then its checks; a run that fails a check still leaves its summary
pnr-check-%: $(PNR_DIR)/seed%/ipf_top.config
	$(MAKE) --no-print-directory route-checks-$*

# The checks alone, on whatever the route left. nextpnr exits non-zero on a missed clock before
# the configuration and the runtime are kept, so the release runs these without routing again.
route-checks-%:
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/placement.png
	status=0; runtime=$(PNR_DIR)/seed$*/runtime; [ -f $$runtime ] || runtime=; \
	$(PYTHON) scripts/pnr_summary.py $(PNR_DIR)/seed$*/nextpnr.log $(PNR_DIR)/seed$*/report.json \
	    $$runtime > $(PNR_DIR)/seed$*/summary.txt || status=1; \
	$(PYTHON) scripts/check_crossings.py $(PNR_DIR)/seed$*/nextpnr.log $(PNR_DIR)/seed$*/report.json \
	    $(PNR_DIR)/seed$*/routed.json --speed $(SPEED) > $(PNR_DIR)/seed$*/crossings.txt || status=1; \
	$(PYTHON) scripts/check_rx_clock_routes.py $(PNR_DIR)/seed$*/rx_clock_delays.json $(PNR_DIR)/seed$*/routed.json \
	    > $(PNR_DIR)/seed$*/rx_clock_routes.txt || status=1; \
	$(PYTHON) scripts/check_sdram_io_routes.py $(PNR_DIR)/seed$*/sdram_io_delays.json \
	    > $(PNR_DIR)/seed$*/sdram_io_routes.txt 2>&1 || status=1; \
	$(PYTHON) scripts/check_qspi_io_routes.py $(PNR_DIR)/seed$*/qspi_io_delays.json \
	    > $(PNR_DIR)/seed$*/qspi_io_routes.txt 2>&1 || status=1; \
	cat $(PNR_DIR)/seed$*/summary.txt $(PNR_DIR)/seed$*/crossings.txt $(PNR_DIR)/seed$*/rx_clock_routes.txt \
	    $(PNR_DIR)/seed$*/sdram_io_routes.txt $(PNR_DIR)/seed$*/qspi_io_routes.txt; \
	exit $$status

# placement alone, with the estimated paths, the congestion map and the picture that
# flow/placement_report.py writes; nextpnr stops with an error at the end of that script, so
# the run is judged by its outputs
PLACE_DIR := $(BUILD)/place

place-%: $(SYNTH_DIR)/ipf_top.json $(LPF_FILES) flow/floorplan.py flow/placement_report.py
	mkdir -p $(PLACE_DIR)/seed$*
	rm -f $(PLACE_DIR)/seed$*/estimated_paths.txt $(PLACE_DIR)/seed$*/congestion.txt
	PLACEMENT_ONLY=1 PLACEMENT_REPORT=$(PLACE_DIR)/seed$* \
	timeout 3600 nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --pre-place flow/floorplan.py --placer static --seed $* --pre-route flow/placement_report.py \
	    --router router2 --log $(PLACE_DIR)/seed$*/nextpnr.log > $(PLACE_DIR)/seed$*/output.txt 2>&1 || true
	grep -q "placement report:" $(PLACE_DIR)/seed$*/output.txt
	test -s $(PLACE_DIR)/seed$*/estimated_paths.txt
	test -s $(PLACE_DIR)/seed$*/congestion.txt
	$(PYTHON) scripts/placement_png.py $(PLACE_DIR)/seed$*/placed_cells.json $(PLACE_DIR)/seed$*/placement.png
	grep "Max frequency" $(PLACE_DIR)/seed$*/nextpnr.log
	head -1 $(PLACE_DIR)/seed$*/estimated_paths.txt; grep -m5 "ns to" $(PLACE_DIR)/seed$*/estimated_paths.txt

bitstream: $(PNR_DIR)/seed$(SEED)/ipf_top.config
	ecppack --compress $< $(PNR_DIR)/seed$(SEED)/ipf_top.bit

# the receive clock route check on the receive capture alone, with the pin plan and with port 0's
# clock and data balls swapped, which the check must reject
PROBE_DIR := $(BUILD)/rx_probe
RELEASE_TARGETS += rx-clock-probe

rx-clock-probe: flow/rx_clock_buffers.py
	mkdir -p $(PROBE_DIR)
	yosys -q -p "read_verilog -Irtl/lib tests/cases/rx_clock/rx_probe.v rtl/mac/rgmii_rx.v rtl/mac/ddr_in.v" \
	    -p "synth_ecp5 -nowidelut -top rx_probe -json $(PROBE_DIR)/rx_probe.json"
	$(PYTHON) tests/cases/rx_clock/make_lpf.py constraints/pins.lpf $(PROBE_DIR)/good.lpf
	$(PYTHON) tests/cases/rx_clock/make_lpf.py constraints/pins.lpf $(PROBE_DIR)/swapped.lpf \
	    "rgmii_rxc[0]=P7" "rgmii_rxd[0]=P6"
	set -e; for case in good swapped; do \
	    RX_CLOCK_DELAYS=$(PROBE_DIR)/$$case.delays.json \
	    timeout 1800 nextpnr-ecp5 $(DEVICE_FLAGS) --json $(PROBE_DIR)/rx_probe.json --lpf $(PROBE_DIR)/$$case.lpf \
	        --placer static --router router2 --seed 1 --pre-route flow/rx_clock_buffers.py \
	        --post-route flow/rx_clock_delays.py \
	        --report $(PROBE_DIR)/$$case.report.json --write $(PROBE_DIR)/$$case.routed.json \
	        --log $(PROBE_DIR)/$$case.log; \
	done
	$(PYTHON) scripts/check_rx_clock_routes.py $(PROBE_DIR)/good.delays.json $(PROBE_DIR)/good.routed.json
	if $(PYTHON) scripts/check_rx_clock_routes.py $(PROBE_DIR)/swapped.delays.json \
	        $(PROBE_DIR)/swapped.routed.json; then \
	    echo "the swapped clock ball was not caught"; exit 1; fi
