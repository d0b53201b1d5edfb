# PROTOCOL MODELS
# Included from the top Makefile, paths are from the checkout root.
MODEL_DIR   ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES := azb_handoff azb_issue_pipe
MODEL_BINS  := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

# Each model must finish within five minutes on two threads.
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_BINS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $$name: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | head -60; \
	    echo "model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	rumur --threads 2 --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
