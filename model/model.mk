# ==============================================================================
# model.mk : Murphi protocol models, generated, compiled and checked
# ==============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := messages pipeline
MODEL_THREADS := 3
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

# the pipeline model is large, so it trades memory for speed
MODEL_FLAGS_messages := --threads $(MODEL_THREADS)
MODEL_FLAGS_pipeline := --threads $(MODEL_THREADS) --pack-state off --scalarset-schedules off

.PHONY: model

# ------------------------------------------------------------------------------
# Generate, compile, run
# ------------------------------------------------------------------------------

# Both models always run. A model passes only when its verifier exits 0 within
# the limit and reports no error, so a deadlock, a failed cover, a crash or a
# time-out fails the target.
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@$(RUMUR) --version
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  case $$name in \
	    messages) flags="$(MODEL_FLAGS_messages)" ;; \
	    pipeline) flags="$(MODEL_FLAGS_pipeline)" ;; \
	  esac; \
	  log=$(MODEL_DIR)/$$name.log; \
	  if ! $(RUMUR) $$flags --output $(MODEL_DIR)/$$name.c model/$$name.m > $(MODEL_DIR)/$$name.gen.log 2>&1; then \
	    echo "model $$name: rumur failed, see $(MODEL_DIR)/$$name.gen.log"; failed="$$failed $$name"; continue; \
	  fi; \
	  if ! $(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_DIR)/$$name.c -o $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.cc.log 2>&1; then \
	    echo "model $$name: compile failed, see $(MODEL_DIR)/$$name.cc.log"; failed="$$failed $$name"; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, over the $(MODEL_LIMIT) s limit"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL in $$seconds s, $$explored"; \
	    grep -E -A2 'error trace for|not hit' $$log | grep -v -E '^(--)?$$|The following' | head -6; \
	    failed="$$failed $$name"; \
	  else \
	    echo "model $$name: pass in $$seconds s, $$explored"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed (logs in $(MODEL_DIR))"; exit 1; fi
