# mdio master: lint, unit test at two core clocks, out-of-context timing
MDIO_BUILD := $(BUILD)/mdio
MDIO_RTL := rtl/lib/sync_bit.v rtl/host/mdio_master.v
MDIO_BENCH := sim/unit/mdio/mdio_tb.cpp
MDIO_CLOCKS_KHZ := 90000 80000

LINT_TARGETS += lint-mdio
TEST_TARGETS += unit-mdio
RELEASE_TARGETS += ooc-mdio
.PHONY: lint-mdio unit-mdio ooc-mdio

lint-mdio:
	$(foreach khz,$(MDIO_CLOCKS_KHZ),timeout 120 verilator --lint-only -Wall -Wno-DECLFILENAME \
	    --top-module mdio_master -GCORE_CLK_KHZ=$(khz) $(MDIO_RTL) &&) true

# the bench is built for the same core clock as the model
$(MDIO_BUILD)/unit%/Vmdio_master: $(MDIO_RTL) $(MDIO_BENCH)
	rm -rf $(MDIO_BUILD)/unit$*
	mkdir -p $(MDIO_BUILD)/unit$*
	timeout 600 verilator --cc --exe --build -j 2 -Wall -Wno-DECLFILENAME --top-module mdio_master \
	    -GCORE_CLK_KHZ=$* -Mdir $(MDIO_BUILD)/unit$* -o Vmdio_master -CFLAGS "-O1 -DCORE_CLK_KHZ=$*" \
	    $(MDIO_RTL) $(MDIO_BENCH)

unit-mdio: $(foreach khz,$(MDIO_CLOCKS_KHZ),$(MDIO_BUILD)/unit$(khz)/Vmdio_master)
	$(foreach khz,$(MDIO_CLOCKS_KHZ),timeout 60 $(MDIO_BUILD)/unit$(khz)/Vmdio_master &&) true

# every fault in the list must make its scenario fail
RELEASE_TARGETS += unit-mdio-planted
.PHONY: unit-mdio-planted
unit-mdio-planted:
	timeout 900 $(PYTHON) sim/unit/mdio/plant_faults.py $(MDIO_BUILD)/planted
