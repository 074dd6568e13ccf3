# checks that show review findings, outside CI, each failing while its fault stands
REVIEW_BUILD := $(BUILD)/review
REVIEW_CASES := tests/cases/review
.PHONY: review-lutram-probe review-block-probe review-qspi-probe review-reset-data

# a LUT RAM written on one clock and read into a flip-flop of another must show up as a crossing
review-lutram-probe:
	timeout 900 $(PYTHON) sim/unit/review/timer_probe.py crossing --top flop_crossing \
	    --source $(REVIEW_CASES)/flop_crossing.v --lpf $(REVIEW_CASES)/two_clocks.lpf \
	    --source-clock write_clk --destination-clock read_clk --speed $(SPEED) --work $(REVIEW_BUILD)/probe/flop
	timeout 900 $(PYTHON) sim/unit/review/timer_probe.py crossing --top lutram_crossing \
	    --source $(REVIEW_CASES)/lutram_crossing.v --lpf $(REVIEW_CASES)/two_clocks.lpf \
	    --source-clock write_clk --destination-clock read_clk --require-cell TRELLIS_RAMW \
	    --speed $(SPEED) --work $(REVIEW_BUILD)/probe/lutram

# the BLOCK lines of constraints/timing.lpf must remove a reset path from the report
review-block-probe:
	timeout 1800 $(PYTHON) sim/unit/review/timer_probe.py blocked --top reset_path \
	    --source $(REVIEW_CASES)/reset_path.v --plain $(REVIEW_CASES)/reset_plain.lpf \
	    --blocked $(REVIEW_CASES)/reset_blocked.lpf --speed $(SPEED) --work $(REVIEW_BUILD)/probe/reset

# qspi_slave placed with the floorplan and routed on its balls, its pad paths checked against the
# QSPI budget, and the hook's paths against the timer's worst unclocked paths of qspi_sck, which in
# this design are all pad paths
review-qspi-probe: flow/qspi_io_delays.py flow/floorplan.py
	mkdir -p $(REVIEW_BUILD)/qspi_pins
	grep -E '"qspi_(sck|cs_n|io\[[0-3]\])"' constraints/pins.lpf > $(REVIEW_BUILD)/qspi_pins/pins.lpf
	printf 'FREQUENCY PORT "qspi_sck" 50.000000 MHz;\nFREQUENCY PORT "core_clk" %s MHz;\n' $(CORE_MHZ) \
	    >> $(REVIEW_BUILD)/qspi_pins/pins.lpf
	timeout 600 yosys -q -p "read_verilog rtl/lib/sync_bit.v rtl/host/qspi_slave.v $(REVIEW_CASES)/qspi_pin_probe.v" \
	    -p "synth_ecp5 -nowidelut -top qspi_pin_probe -json $(REVIEW_BUILD)/qspi_pins/probe.json"
	QSPI_IO_SPEED=$(SPEED) QSPI_IO_DELAYS=$(REVIEW_BUILD)/qspi_pins/delays.json \
	timeout 900 nextpnr-ecp5 $(DEVICE_FLAGS) --seed $(SEED) --json $(REVIEW_BUILD)/qspi_pins/probe.json \
	    --lpf $(REVIEW_BUILD)/qspi_pins/pins.lpf --lpf-allow-unconstrained --log $(REVIEW_BUILD)/qspi_pins/nextpnr.log \
	    --placer static --pre-place flow/floorplan.py --post-route flow/qspi_io_delays.py \
	    --write $(REVIEW_BUILD)/qspi_pins/routed.json
	$(PYTHON) scripts/check_qspi_io_routes.py $(REVIEW_BUILD)/qspi_pins/delays.json \
	    --timer-log $(REVIEW_BUILD)/qspi_pins/nextpnr.log

# no flip-flop may decide on a net that a reset sets without a clock, other than through a
# synchronizer. A forwarder's state bit 1 shares the enable of bit 0 but is 0 before and after
# the one step (IDLE to COPY) that the partner's tx_ready decides, so it is waived.
review-reset-data:
	mkdir -p $(REVIEW_BUILD)/reset_data
	timeout 600 $(PYTHON) sim/unit/review/reset_edges.py --top reset_edge_resampled \
	    --netlist $(REVIEW_BUILD)/reset_data/reset_edge_resampled.json $(REVIEW_CASES)/reset_edge_resampled.v
	timeout 3000 $(PYTHON) sim/unit/review/reset_edges.py --cells --top ipf_top \
	    --netlist $(REVIEW_BUILD)/reset_data/ipf_top.json --waive 'u_forwarder\.state\[1\]$$' $(RTL_SOURCES)
