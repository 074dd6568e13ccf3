# host interface: unit test and out-of-context timing
HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/lib/sync_bit.v rtl/host/qspi_slave.v rtl/host/table_loader.v rtl/host/host_core.v
HOST_BENCH := sim/unit/host/host_unit.v sim/unit/host/host_tb.cpp

TEST_TARGETS += unit-host
RELEASE_TARGETS += ooc-host
.PHONY: unit-host ooc-host

$(HOST_BUILD)/unit/Vhost_unit: $(HOST_RTL) $(HOST_BENCH)
	rm -rf $(HOST_BUILD)/unit
	timeout 600 verilator --cc --exe --build -j 2 -Wall -Wno-DECLFILENAME --top-module host_unit \
	    -Mdir $(HOST_BUILD)/unit -o Vhost_unit -CFLAGS -O1 $(HOST_RTL) $(HOST_BENCH)

unit-host: $(HOST_BUILD)/unit/Vhost_unit
	timeout 120 $<
