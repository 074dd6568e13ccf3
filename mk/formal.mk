# formal proofs of registered copies against what they copy
FORMAL_BUILD := $(BUILD)/formal

TEST_TARGETS += formal-sdram
.PHONY: formal-sdram

# one sby task: job, task. An undecided or timed-out task and a missing sby or solver fail the
# target like a counterexample.
define formal_task
	rm -rf $(FORMAL_BUILD)/$(1)_$(2)
	mkdir -p $(FORMAL_BUILD)
	timeout 900 sby -f -d $(FORMAL_BUILD)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	    status=$$?; grep -E 'summary:|DONE' $(FORMAL_BUILD)/$(1)_$(2).log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	    test $$status -eq 0 && grep -q '^PASS ' $(FORMAL_BUILD)/$(1)_$(2)/status \
	    || { echo "$(1) $(2): no pass (sby exit $$status)"; exit 1; }
endef

# k-induction of the command choice flags of sdram_controller at its default parameters, then
# a read, a write and a row miss reached on settled flags with a 4-clock power-up wait
formal-sdram:
	$(call formal_task,sdram_controller_flags,prove)
	$(call formal_task,sdram_controller_flags,cover)

# qspi_slave against its RTL before the input paths were shortened, equal at its ports from a zero
# start, and a copy in which the pins overtake a held clear, which the proof must reject. The
# reference comes from the repository history, so the target is not part of the tests.
QSPI_EQUIV_BASE ?= 5ef8e0e
QSPI_EQUIV := $(FORMAL_BUILD)/qspi_equiv
.PHONY: formal-qspi-equiv

formal-qspi-equiv: sim/unit/host/qspi_equivalence.py
	mkdir -p $(QSPI_EQUIV)
	git show $(QSPI_EQUIV_BASE):rtl/host/qspi_slave.v > $(QSPI_EQUIV)/reference.v
	sed -f tests/cases/qspi_io/equiv_fault.sed rtl/host/qspi_slave.v > $(QSPI_EQUIV)/faulty.v
	! cmp -s rtl/host/qspi_slave.v $(QSPI_EQUIV)/faulty.v
	timeout 2000 $(PYTHON) sim/unit/host/qspi_equivalence.py --reference $(QSPI_EQUIV)/reference.v \
	    --candidate rtl/host/qspi_slave.v --work $(QSPI_EQUIV)/tree
	if timeout 2000 $(PYTHON) sim/unit/host/qspi_equivalence.py --reference $(QSPI_EQUIV)/reference.v \
	    --candidate $(QSPI_EQUIV)/faulty.v --work $(QSPI_EQUIV)/faulty; then \
	    echo "the faulty copy was not rejected"; exit 1; fi
