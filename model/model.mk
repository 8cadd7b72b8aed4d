# ============================================================================
# model.mk    Murphi model checks with rumur
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := seq_protocol issue_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) \
            $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

# summary, fails on any log without "No error found"
model: $(MODEL_LOGS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  printf '%-16s %s\n' $$name \
	    "$$(grep -h 'rules fired in' $$log | tr -d '\t')"; \
	  if ! grep -q 'No error found' $$log; then \
	    sed -n '/error trace for the error/{n;n;p;}' $$log; \
	    echo "$$name: FAILED, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A failing or timed-out run still writes its log, so every model runs. The
# model target reports the failure.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@ 2>&1 || true
