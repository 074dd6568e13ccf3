TB_DIR := sim/tb
TB_BUILD := $(BUILD)/tb
TB_CPP := $(addprefix $(TB_DIR)/,main.cpp kernel.cpp frames.cpp rgmii.cpp qspi.cpp host_ops.cpp mdio_phy.cpp scoreboard.cpp \
	bench.cpp scenarios.cpp scenarios_units.cpp scenarios_gather.cpp scenarios_margin.cpp)
TB_SDRAM := sim/sdram/sdram_model.v
# Verilator runs in the real build folder with absolute paths, because the makefile it writes
# reaches the sources through relative paths that a linked build folder would break
TB_ABS := $(abspath $(TB_DIR))
TB_SOURCES = $(abspath $(TB_CPP))
TB_DEPENDS := $(TB_CPP) $(wildcard $(TB_DIR)/*.h) $(TB_DIR)/tb_top.v $(TB_DIR)/tb.vlt $(TB_SDRAM) mk/tb.mk \
	rtl/ipf_clocks.v scripts/pll_clock.py
TB_VERILATOR := verilator --cc --exe --build --timing -j 2 --top-module tb_top --timescale 1ns/1ps \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"


TB_FRAMES := tests/cases/frames
TB_IMAGE := $(BUILD)/image/reference.img
TB_IMAGE2 := $(BUILD)/image/small.img
TB_MODEL := $(BUILD)/refmodel/libipfmodel.a

.PHONY: lint-tb tb-selftest sim-short sim-units sim-review sim-gather fullrate tb-coverage

# stand-in build
TB_STUB := $(TB_BUILD)/stub/tb_stub
$(TB_STUB): $(TB_DEPENDS) $(wildcard $(TB_DIR)/stub/*)
	$(CORE_CLK_CHECK)
	mkdir -p $(TB_BUILD)/stub
	cd $$(realpath $(TB_BUILD)) && timeout 900 $(TB_VERILATOR) -Wall -I$(TB_ABS)/stub $(TB_ABS)/tb.vlt $(TB_ABS)/tb_top.v \
		$(abspath $(TB_SDRAM)) $(TB_ABS)/stub/ipf_stub.v $(TB_SOURCES) $(TB_ABS)/stub/oracle_none.cpp \
		-CFLAGS "-std=c++17 -O2 -DTB_CORE_KHZ=$(CORE_CLK_KHZ) -I$(TB_ABS)" -Mdir stub -o tb_stub

lint-tb:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -I$(TB_DIR)/stub --top-module tb_top \
		$(TB_DIR)/tb.vlt $(TB_DIR)/tb_top.v $(TB_SDRAM) $(TB_DIR)/stub/ipf_stub.v

tb-selftest: $(TB_STUB)
	$(TB_DIR)/selftest.sh $(TB_STUB) $(TB_BUILD)/selftest

# ipf_top build, with the sdram reset force once the top level has its hold wire
TB_RTL = $(sort $(wildcard rtl/*.v rtl/*/*.v)) $(sort $(wildcard sim/prims/*.v))
TB_DEFINES = $(if $(shell grep -ls 'sdram_reset_hold' $(filter %ipf_top.v,$(TB_RTL))),+define+TB_HAVE_SDRAM_RESET) \
	$(if $(shell grep -ls 'window_open' $(filter %lane/lane.v,$(TB_RTL))),+define+TB_HAVE_WINDOW_OPEN)
TB_IPF := $(TB_BUILD)/ipf/tb_ipf
$(TB_IPF): $(TB_DEPENDS) $(TB_DIR)/tb_probes.vh $(TB_DIR)/oracle_model.cpp $(TB_RTL) $(TB_MODEL)
	@test -f rtl/ipf_top.v || { echo "FAIL rtl/ipf_top.v is missing"; exit 1; }
	$(CORE_CLK_CHECK)
	mkdir -p $(TB_BUILD)/ipf
	cd $$(realpath $(TB_BUILD)) && timeout 1500 $(TB_VERILATOR) -Wno-fatal -I$(TB_ABS) $(TB_DEFINES) $(TB_ABS)/tb.vlt \
		$(abspath $(TB_RTL)) $(TB_ABS)/tb_top.v $(abspath $(TB_SDRAM)) $(TB_SOURCES) $(TB_ABS)/oracle_model.cpp \
		-CFLAGS "-std=c++17 -O2 -DTB_LANES -DTB_CORE_KHZ=$(CORE_CLK_KHZ) -I$(TB_ABS) -I$(CURDIR)/model/include" \
		-LDFLAGS "$(abspath $(TB_MODEL))" -Mdir ipf -o tb_ipf

# every scenario runs, and the target fails if any of them did
TB_RUN = status=0; run() { log=$(TB_BUILD)/$$1.log; shift; \
	timeout $$limit $(TB_IPF) +frames=$(TB_FRAMES) +image=$(TB_IMAGE) +image2=$(TB_IMAGE2) "$$@" > $$log 2>&1; \
	code=$$?; tail -n 4 $$log; [ $$code -eq 0 ] || { echo "FAIL $$log (exit $$code)"; status=1; }; }

sim-short:
	$(MAKE) refmodel image
	$(MAKE) $(TB_IPF)
	@limit=600; $(TB_RUN); run short +scenario=short +seed=1; exit $$status

sim-units:
	$(MAKE) refmodel image
	$(MAKE) $(TB_IPF)
	@limit=600; $(TB_RUN); for name in mdio statistics rule_clear_power_on preamble_lengths; do \
		echo "scenario $$name"; run $$name +scenario=$$name +seed=1; done; exit $$status

# the early window gather: cancels after the window was taken, the review rows DR-17 to DR-24,
# clock stops, swaps, the read port share and the latency bounds
TB_GATHER_SCENARIOS := cancel_fcs cancel_rx_er cancel_oversize cancel_overflow cancel_descriptors cancel_runt \
	short_cancel early_extract early_release cancel_reuse mark_contention latency_burst clock_stop_counts \
	swap_mid_gather swap_half_gathered clock_stop_gather clock_stop_tail forwarder_gather_share latency_short_burst

sim-review:
	$(MAKE) refmodel image
	$(MAKE) $(TB_IPF)
	@limit=3600; $(TB_RUN); for name in order swap_refuse clock_stop discard_counts core_reset tx_reset drift corners \
		sdram_reset capture_flood capture_reset worst_case $(TB_GATHER_SCENARIOS); do \
		echo "scenario $$name"; run $$name +scenario=$$name +seed=1; done; exit $$status

sim-gather:
	$(MAKE) refmodel image
	$(MAKE) $(TB_IPF)
	@limit=3600; $(TB_RUN); for name in worst_case $(TB_GATHER_SCENARIOS); do \
		echo "scenario $$name"; run $$name +scenario=$$name +seed=1; done; exit $$status

fullrate:
	$(MAKE) refmodel image
	$(MAKE) $(TB_IPF)
	@limit=14400; $(TB_RUN); run fullrate +scenario=fullrate +load=full +duration_us=1000 +seed=1; \
		for name in lane_253 lane_deep lane_profiles drift_level drift_64; do \
		echo "scenario $$name"; run $$name +scenario=$$name +seed=1; done; exit $$status

# line coverage of the rtl over the short and review scenarios
TB_COVERAGE := $(TB_BUILD)/coverage
$(TB_COVERAGE)/tb_cov: $(TB_DEPENDS) $(TB_DIR)/tb_probes.vh $(TB_DIR)/oracle_model.cpp $(TB_RTL) $(TB_MODEL)
	@test -f rtl/ipf_top.v || { echo "FAIL rtl/ipf_top.v is missing"; exit 1; }
	$(CORE_CLK_CHECK)
	mkdir -p $(TB_COVERAGE)
	cd $$(realpath $(TB_BUILD)) && timeout 1500 $(TB_VERILATOR) -Wno-fatal --coverage-line -I$(TB_ABS) $(TB_DEFINES) \
		$(TB_ABS)/tb.vlt $(abspath $(TB_RTL)) $(TB_ABS)/tb_top.v $(abspath $(TB_SDRAM)) $(TB_SOURCES) \
		$(TB_ABS)/oracle_model.cpp -CFLAGS "-std=c++17 -O2 -DTB_LANES -DTB_CORE_KHZ=$(CORE_CLK_KHZ) -I$(TB_ABS) \
		-I$(CURDIR)/model/include" \
		-LDFLAGS "$(abspath $(TB_MODEL))" -Mdir coverage -o tb_cov

tb-coverage:
	$(MAKE) refmodel image
	$(MAKE) $(TB_COVERAGE)/tb_cov
	rm -f $(TB_COVERAGE)/*.dat
	for name in short order swap_refuse clock_stop discard_counts core_reset tx_reset corners mdio statistics sdram_reset; do \
		timeout 3600 $(TB_COVERAGE)/tb_cov +frames=$(TB_FRAMES) +image=$(TB_IMAGE) +image2=$(TB_IMAGE2) \
			+scenario=$$name +seed=1 +coverage=$(TB_COVERAGE)/$$name.dat > $(TB_COVERAGE)/$$name.log 2>&1; \
		tail -n 1 $(TB_COVERAGE)/$$name.log; test -s $(TB_COVERAGE)/$$name.dat || exit 1; done
	verilator_coverage --write-info $(TB_COVERAGE)/merged.info $(TB_COVERAGE)/*.dat
	$(PYTHON) $(TB_DIR)/coverage_check.py $(TB_COVERAGE)/merged.info --limit 90

LINT_TARGETS += lint-tb
TEST_TARGETS += tb-selftest
SIM_TARGETS += sim-short sim-units
RELEASE_TARGETS += sim-review fullrate tb-coverage
