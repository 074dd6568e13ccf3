# pin and bank plan against the device database and the documents
LINT_TARGETS += pincheck
.PHONY: pincheck

pincheck:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_pins.py --bad tests/cases/pins_bad
