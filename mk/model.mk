# PROTOCOL AND HUB MODELS
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MURPHI_MODELS := miss_protocol bucket_pipeline
MODEL_OPEN_SAMPLES := $(shell sed -n 's/.*OPEN_SAMPLES *= *\([0-9]*\);.*/\1/p' rtl/common/emb_pkg.sv)
MODEL_POOL_LANES := $(shell sed -n 's/.*POOL_LANES *= *\([0-9]*\);.*/\1/p' rtl/common/emb_pkg.sv)

.PHONY: model
model: ## check the Murphi models and run the hub and pooling model (outside CI)
	@command -v rumur >/dev/null || { echo "FAIL rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MURPHI_MODELS); do \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "FAIL $$name ran past 300 s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    sed -n '/error trace/,$$p' $(MODEL_DIR)/$$name.log | head -200; echo "FAIL $$name, see $(MODEL_DIR)/$$name.log"; exit 1; fi; \
	  echo "PASS $$name: $$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//') ($$seconds s wall)"; \
	  grep -E 'cover .* hit' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*/  /' || true; \
	done
	set -o pipefail; python3 model/hub_pool_sim.py --pool-lanes $(MODEL_POOL_LANES) --open-samples $(MODEL_OPEN_SAMPLES) | tee $(MODEL_DIR)/hub_pool_sim.log
