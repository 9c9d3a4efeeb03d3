# Protocol models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-messages model-merge-pipe

model: model-messages model-merge-pipe

# Run one verifier and fail unless it explores every state without an error.
# A missing tool, a time-out or a summary that does not parse is a failure.
define run_model
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@echo "model: generating $(1)"
	rumur --threads $(MODEL_THREADS) --colour off $(2) --output $(MODEL_DIR)/$(1).c model/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@echo "model: checking $(1), limit $(MODEL_TIME_LIMIT) s"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/model: $(1): /'; \
	if [ $$status -eq 124 ]; then echo "model: $(1) FAILED, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  sed -n '/error trace/,/^Startstate/p' $(MODEL_DIR)/$(1).log; \
	  echo "model: $(1) FAILED, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	echo "model: $(1) passed"
endef

model-messages:
	$(call run_model,rsq_messages,--deadlock-detection stuck)

model-merge-pipe:
	$(call run_model,rsq_merge_pipe,--deadlock-detection off --pack-state off)
