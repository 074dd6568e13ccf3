# murphi models of the protocols, run outside CI
MODEL_DIR := $(BUILD)/models
MODELS := bank_swap host_handshake capture_ring
RUMUR_FLAGS := --deadlock-detection stuck

# The correct early gather model runs in parts, each under the limit of a whole model. The release
# judges the lines that name the models and the number of variants, so a missing checker fails.
model:
	@command -v rumur > /dev/null || { echo "FAIL rumur is missing, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(PYTHON) scripts/model_variants.py --parts $(MODEL_DIR) > $(MODEL_DIR)/parts.txt
	test -s $(MODEL_DIR)/parts.txt
	@echo "models to check: $(MODELS) $$(cat $(MODEL_DIR)/parts.txt | tr '\n' ' ')"
	set -e; for source in $(MODELS:%=models/%.m) $$(sed 's|.*|$(MODEL_DIR)/&.m|' $(MODEL_DIR)/parts.txt); do \
	    model=$$(basename $$source .m); \
	    rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$model.c $$source; \
	    gcc -O2 -mcx16 -o $(MODEL_DIR)/$$model $(MODEL_DIR)/$$model.c -lpthread; \
	    timeout 300 $(MODEL_DIR)/$$model > $(MODEL_DIR)/$$model.log 2>&1 \
	        || { echo "$$model: exit $$?, see $(MODEL_DIR)/$$model.log"; exit 1; }; \
	    grep -q "No error found" $(MODEL_DIR)/$$model.log; \
	    echo "$$model: $$(grep -m1 'states,' $(MODEL_DIR)/$$model.log | sed 's/^[[:space:]]*//')"; \
	done
	$(PYTHON) scripts/model_variants.py $(MODEL_DIR)/variants > $(MODEL_DIR)/variants.txt
	@echo "variants to reject: $$(wc -w < $(MODEL_DIR)/variants.txt)"
	set -e; for variant in $$(cat $(MODEL_DIR)/variants.txt); do \
	    rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/variants/$$variant.c $(MODEL_DIR)/variants/$$variant.m; \
	    gcc -O2 -mcx16 -o $(MODEL_DIR)/variants/$$variant $(MODEL_DIR)/variants/$$variant.c -lpthread; \
	    if timeout 300 $(MODEL_DIR)/variants/$$variant > $(MODEL_DIR)/variants/$$variant.log 2>&1; then \
	        echo "$$variant: accepted, the model misses this fault"; exit 1; fi; \
	    grep -q "error(s) found" $(MODEL_DIR)/variants/$$variant.log; \
	    echo "$$variant: rejected, $$(grep -m1 -E 'failed|deadlock|Assertion' $(MODEL_DIR)/variants/$$variant.log | sed 's/^[[:space:]]*//')"; \
	done
