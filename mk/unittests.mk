UNITTESTS_DIR := $(BUILD)/unittests
UNITTESTS_MODEL := $(BUILD)/refmodel/ipf_model
UNITTESTS_LIBRARY := $(BUILD)/refmodel/libipfmodel.a

TEST_TARGETS += unit-compiler unit-model
.PHONY: unit-compiler unit-model unit-tests-selfcheck

unit-compiler:
	timeout 110 $(PYTHON) tests/compiler/test_compiler.py

unit-model: $(UNITTESTS_MODEL) $(UNITTESTS_LIBRARY) image
	timeout 110 $(PYTHON) tests/model/test_model.py

# plants faults in copies of the model and the compiler and in their images
unit-tests-selfcheck: $(UNITTESTS_MODEL) $(UNITTESTS_LIBRARY) image
	timeout 900 $(PYTHON) tests/compiler/selfcheck.py --build $(UNITTESTS_DIR)/selfcheck
