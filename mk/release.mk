RELEASE_BUILD := $(BUILD)/release
RELEASE_RTL := $(sort $(shell find rtl -name '*.v'))

RELEASE_TARGETS += four-state-top netlist-smoke

.PHONY: four-state-top netlist-smoke

# ipf_top in Icarus after reset with idle pins, then a copy with one register left without
# reset, which the run must catch
four-state-top: $(RELEASE_RTL) sim/release/tb_four_state_top.v sim/release/run_four_state.py
	timeout 900 $(PYTHON) sim/release/run_four_state.py --build $(RELEASE_BUILD)/four-state --limit 600

# the synthesized netlist of flow.mk's settings, written out as Verilog
NETLIST_DIR := $(RELEASE_BUILD)/netlist
NETLIST := $(NETLIST_DIR)/ipf_top_netlist.v

$(NETLIST): $(RELEASE_RTL)
	mkdir -p $(NETLIST_DIR)
	timeout 3600 yosys -q -l $(NETLIST_DIR)/yosys.log \
	    -p "read_verilog -Irtl/lib $(RELEASE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top ipf_top" \
	    -p "tee -o $(NETLIST_DIR)/utilization.txt stat" \
	    -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The top-level testbench on the netlist, with the cell models of the installed Yosys, block
# RAM and I/O buffer models of sim/release, and the I/O cell and PLL models of sim/prims. The lane taps and the reset hold wires do not survive
# flattening, so sim/release/tb_probes.vh names neither and the harness compares at the pins.
NETLIST_TB := $(NETLIST_DIR)/tb/tb_netlist
NETLIST_CELLS := $(NETLIST_DIR)/cells
NETLIST_PRIMS := sim/prims/ehxplll.v sim/prims/iddrx1f.v sim/prims/oddrx1f.v sim/prims/delayg.v
NETLIST_TB_CPP = $(abspath $(filter-out %/oracle_none.cpp,$(wildcard sim/tb/*.cpp)))

$(NETLIST_TB): $(NETLIST) $(wildcard sim/tb/*.cpp sim/tb/*.h) sim/tb/tb_top.v sim/release/tb_probes.vh \
        sim/release/trellis_io.v sim/release/dp16kd.v sim/release/netlist_cells.py $(NETLIST_PRIMS) sim/sdram/sdram_model.v \
        rtl/ipf_clocks.v scripts/pll_clock.py
	$(CORE_CLK_CHECK)
	$(PYTHON) sim/release/netlist_cells.py $(NETLIST) $(NETLIST_CELLS)
	cd $$(realpath $(NETLIST_DIR)) && timeout 5400 verilator --cc --exe --build --timing -j 8 --top-module tb_top \
	    --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
	    -I$(CURDIR)/sim/release -I$$(realpath cells) $(CURDIR)/sim/tb/tb.vlt $$(realpath $(notdir $(NETLIST))) \
	    $$(realpath cells)/cells_sim.v $(CURDIR)/sim/release/trellis_io.v $(CURDIR)/sim/release/dp16kd.v $(addprefix $(CURDIR)/,$(NETLIST_PRIMS)) \
	    $(CURDIR)/sim/tb/tb_top.v $(CURDIR)/sim/sdram/sdram_model.v $(NETLIST_TB_CPP) \
	    -CFLAGS "-std=c++17 -O1 -DTB_PINS_ONLY -DTB_CORE_KHZ=$(CORE_CLK_KHZ) -I$(CURDIR)/sim/tb -I$(CURDIR)/model/include" \
	    -LDFLAGS "$(abspath $(BUILD)/refmodel/libipfmodel.a)" -Mdir tb -o tb_netlist

netlist-smoke:
	$(MAKE) refmodel image
	$(MAKE) $(NETLIST_TB)
	start=$$(date +%s); \
	timeout 3600 $(NETLIST_TB) +frames=tests/cases/frames +image=$(BUILD)/image/reference.img \
	    +image2=$(BUILD)/image/small.img +scenario=short +seed=1 > $(NETLIST_DIR)/short.log 2>&1; \
	code=$$?; tail -n 6 $(NETLIST_DIR)/short.log; echo "short on the netlist: $$(( $$(date +%s) - start )) s, exit $$code"; \
	[ $$code -eq 0 ] && grep -q " 0 failed$$" $(NETLIST_DIR)/short.log

# The release runs from an empty build folder. Synthesis, the netlist with the router's settings
# and the testbench builds come first, then the four routes start together and the other steps
# share the remaining job slots. With the settings copy left to the second make, that make gave
# every slot to other steps while the copy was written, and no route had started 20 minutes on. Each
# step writes its output, exit status and duration under steps/, so a failing step never stops
# the others, and the summary counts a report older than the start of the release as missing.
RELEASE_SEED := 2
RELEASE_SEEDS := $(RELEASE_SEED) 1 3 5
RELEASE_JOBS ?= 7
RELEASE_STEPS := $(RELEASE_BUILD)/steps
RELEASE_TARGETS += mutants unit-sdram-planted unit-tests-selfcheck flowcheck pincheck unit-sizes model merged-registers

# the unit benches that drive core_clk, each at the core clock of the image
RELEASE_TARGETS += unit-host unit-capture unit-mac unit-lane-cancel unit-mdio

# the longest steps after the routes, so that they run beside them
RELEASE_LONG := fullrate sim-review tb-coverage netlist-smoke ooc-parser ooc-lane

# must equal the route's timeout in flow.mk, which test-release-summary checks
RELEASE_ROUTE_LIMIT := 10800

# a dry run prints every step's commands instead of logging them
RELEASE_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

define release_step
	$(if $(RELEASE_DRY_RUN),+$(MAKE) --no-print-directory $(2),start=$$(date +%s); \
	    $(MAKE) --no-print-directory $(2) > $(RELEASE_STEPS)/$(1).log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(RELEASE_STEPS)/$(1).status)
endef

.PHONY: release routes release-summary release-pack release-bitstream test-release-summary

release:
	rm -rf $(RELEASE_STEPS) $(RELEASE_BUILD)/summary.txt $(RELEASE_BUILD)/duration
	mkdir -p $(RELEASE_STEPS)
	date +%s > $(RELEASE_BUILD)/start
	echo $(SPEED) > $(RELEASE_BUILD)/grade
	git rev-parse HEAD > $(RELEASE_BUILD)/commit
	git status --porcelain >> $(RELEASE_BUILD)/commit
	-$(MAKE) -k -j4 $(SYNTH_DIR)/ipf_top.json $(PNR_DIR)/ipf_top.json refmodel image $(TB_IPF) $(TB_COVERAGE)/tb_cov
	-$(MAKE) -k -j$(if $(RELEASE_DRY_RUN),1,$(RELEASE_JOBS)) $(addprefix release-route-,$(RELEASE_SEEDS)) \
	    release-pack $(addprefix release-step-,$(RELEASE_LONG) $(filter-out $(RELEASE_LONG),$(RELEASE_TARGETS)))
	echo $$(( $$(date +%s) - $$(cat $(RELEASE_BUILD)/start) )) > $(RELEASE_BUILD)/duration
	$(MAKE) --no-print-directory release-summary

# the four routes, their checks and the pack alone, judged on their own
routes:
	rm -rf $(RELEASE_STEPS) $(RELEASE_BUILD)/routes.txt $(RELEASE_BUILD)/duration
	mkdir -p $(RELEASE_STEPS)
	date +%s > $(RELEASE_BUILD)/start
	echo $(SPEED) > $(RELEASE_BUILD)/grade
	git rev-parse HEAD > $(RELEASE_BUILD)/commit
	git status --porcelain >> $(RELEASE_BUILD)/commit
	-$(MAKE) -k -j$(words $(RELEASE_SEEDS)) $(addprefix release-route-,$(RELEASE_SEEDS)) release-pack
	echo $$(( $$(date +%s) - $$(cat $(RELEASE_BUILD)/start) )) > $(RELEASE_BUILD)/duration
	$(PYTHON) scripts/release_summary.py --release $(RELEASE_BUILD) --pnr $(PNR_DIR) --tb $(TB_BUILD) \
	    --seeds $(RELEASE_SEEDS) --route-limit $(RELEASE_ROUTE_LIMIT) --speed $(SPEED) --routes-only \
	    > $(RELEASE_BUILD)/routes.txt; \
	    status=$$?; cat $(RELEASE_BUILD)/routes.txt; exit $$status

release-summary:
	$(PYTHON) scripts/release_summary.py --release $(RELEASE_BUILD) --pnr $(PNR_DIR) --tb $(TB_BUILD) \
	    --seeds $(RELEASE_SEEDS) --route-limit $(RELEASE_ROUTE_LIMIT) --speed $(SPEED) > $(RELEASE_BUILD)/summary.txt; \
	    status=$$?; cat $(RELEASE_BUILD)/summary.txt; exit $$status

# one route and then its checks, which run even when nextpnr stopped on a missed clock
release-route-%: $(PNR_DIR)/ipf_top.json
	$(call release_step,route-$*,$(PNR_DIR)/seed$*/ipf_top.config)
	$(call release_step,route-checks-$*,route-checks-$*)

# ecppack of the committed seed's route; -o keeps make from routing again when the
# configuration is missing or looks older than the netlist
release-pack: release-route-$(RELEASE_SEED)
	$(call release_step,bitstream,release-bitstream)

release-bitstream:
	test -f $(PNR_DIR)/seed$(RELEASE_SEED)/ipf_top.config || \
	    { echo "seed $(RELEASE_SEED) left no configuration"; exit 1; }
	$(MAKE) --no-print-directory bitstream SEED=$(RELEASE_SEED) -o $(PNR_DIR)/seed$(RELEASE_SEED)/ipf_top.config
	wc -c $(PNR_DIR)/seed$(RELEASE_SEED)/ipf_top.bit

# The steps that run the top-level testbench share its builds, which must not be made twice at
# once. tb.mk is read after this file, so its names are expanded a second time.
.SECONDEXPANSION:
release-step-sim-review release-step-fullrate release-step-netlist-smoke: refmodel image $$(TB_IPF)
release-step-tb-coverage: refmodel image $$(TB_COVERAGE)/tb_cov
release-step-unit-tests-selfcheck: refmodel image

release-step-%:
	$(call release_step,$*,$*)

# the summary on a passing record and on records with one fault each, which it must miss
RELEASE_CASES := tests/cases/release_summary
TEST_TARGETS += test-release-summary

test-release-summary:
	rm -rf $(RELEASE_BUILD)/cases && mkdir -p $(RELEASE_BUILD)/cases
	grep -q "timeout $(RELEASE_ROUTE_LIMIT) nextpnr-ecp5" mk/flow.mk
	$(PYTHON) $(RELEASE_CASES)/gen_pass.py --grade 7 $(RELEASE_BUILD)/cases/generated
	diff -r $(RELEASE_CASES)/pass $(RELEASE_BUILD)/cases/generated
	$(PYTHON) $(RELEASE_CASES)/gen_pass.py --grade 8 $(RELEASE_BUILD)/cases/generated8
	diff -r $(RELEASE_CASES)/pass8 $(RELEASE_BUILD)/cases/generated8
	timeout 300 $(PYTHON) $(RELEASE_CASES)/check_cases.py $(RELEASE_BUILD)/cases
