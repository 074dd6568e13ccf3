# planted faults that the checks must catch
mutants:
	$(PYTHON) scripts/mutants.py run --build $(BUILD)/mutants
