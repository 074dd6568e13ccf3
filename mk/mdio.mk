# mdio master: lint, unit test at the core clock of the image, out-of-context timing
MDIO_BUILD := $(BUILD)/mdio
MDIO_RTL := rtl/lib/sync_bit.v rtl/host/mdio_master.v
MDIO_BENCH := sim/unit/mdio/mdio_tb.cpp

LINT_TARGETS += lint-mdio
TEST_TARGETS += unit-mdio
RELEASE_TARGETS += ooc-mdio
.PHONY: lint-mdio unit-mdio ooc-mdio

lint-mdio:
	$(CORE_CLK_CHECK)
	timeout 120 verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mdio_master -GCORE_CLK_KHZ=$(CORE_CLK_KHZ) \
	    $(MDIO_RTL)

# the bench is built for the same core clock as the model
$(MDIO_BUILD)/unit%/Vmdio_master: $(MDIO_RTL) $(MDIO_BENCH)
	rm -rf $(MDIO_BUILD)/unit$*
	mkdir -p $(MDIO_BUILD)/unit$*
	timeout 600 verilator --cc --exe --build -j 2 -Wall -Wno-DECLFILENAME --top-module mdio_master \
	    -GCORE_CLK_KHZ=$* -Mdir $(MDIO_BUILD)/unit$* -o Vmdio_master -CFLAGS "-O1 -DCORE_CLK_KHZ=$*" \
	    $(MDIO_RTL) $(MDIO_BENCH)

unit-mdio: $(MDIO_BUILD)/unit$(CORE_CLK_KHZ)/Vmdio_master
	$(CORE_CLK_CHECK)
	timeout 60 $<

# placed and routed alone, a third above the core clock of the grade
MDIO_OOC := $(MDIO_BUILD)/ooc

ooc-mdio:
	rm -rf $(MDIO_OOC)
	mkdir -p $(MDIO_OOC)
	timeout 600 yosys -q -l $(MDIO_OOC)/yosys.log -p "read_verilog $(MDIO_RTL)" \
	    -p "synth_ecp5 -nowidelut -top mdio_master -json $(MDIO_OOC)/mdio_master.json"
	timeout 1200 nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static \
	    --json $(MDIO_OOC)/mdio_master.json --freq $(CORE_OOC_MHZ) --report $(MDIO_OOC)/report.json \
	    --log $(MDIO_OOC)/nextpnr.log > /dev/null
	$(PYTHON) -c "import json, sys; r = json.load(open('$(MDIO_OOC)/report.json')); f = r['fmax']['clk']; \
	    u = r['utilization']; \
	    print('mdio_master clk: %.1f MHz against %g MHz, %d LUTs, %d FFs' % (f['achieved'], f['constraint'], \
	    u['TRELLIS_COMB']['used'], u['TRELLIS_FF']['used'])); \
	    sys.exit(0 if abs(f['constraint'] - $(CORE_OOC_MHZ)) < 0.01 and f['achieved'] >= f['constraint'] else 1)"

# every fault in the list must make its scenario fail
RELEASE_TARGETS += unit-mdio-planted
.PHONY: unit-mdio-planted
unit-mdio-planted:
	$(CORE_CLK_CHECK)
	timeout 900 $(PYTHON) sim/unit/mdio/plant_faults.py --core-khz $(CORE_CLK_KHZ) $(MDIO_BUILD)/planted
