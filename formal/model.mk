MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Constant overrides (NAME=VALUE ...) for a bad variant or another size
OCCASION_SET ?=
GATHER_SET ?=
GATHER_WAITMAX ?= 17

# Copy the model with its constants set, generate, compile, run and keep the log.
# A run passes only on a zero exit and the verifier's own "No error found".
model_check = set -e; \
  command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }; \
  mkdir -p $(MODEL_DIR); \
  cp $(MODEL_SRC)/$(1).m $(MODEL_DIR)/$(2).m; \
  for setting in $(3); do \
    name=$${setting%%=*}; value=$${setting\#*=}; \
    grep -Eq "^  $$name : " $(MODEL_DIR)/$(2).m || { echo "model: $(1).m has no constant $$name" >&2; exit 1; }; \
    sed -Ei "s/^(  $$name :) [^;]*;/\1 $$value;/" $(MODEL_DIR)/$(2).m; \
  done; \
  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --colour off \
    --deadlock-detection stuttering -o $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread; \
  status=0; \
  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
  grep -E 'states,|error\(s\) found|No error found' $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*/$(2): /'; \
  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(2).log; then \
    grep -m1 -iE 'assertion failed|invariant|undefined|out-of-range|deadlock' $(MODEL_DIR)/$(2).log >&2 || true; \
    echo "model: $(2) failed (exit $$status), trace in $(MODEL_DIR)/$(2).log" >&2; \
    exit 1; \
  fi

.PHONY: model model-occasion model-gather model-gather-wait

model: model-occasion model-gather model-gather-wait

model-occasion:
	@$(call model_check,occasion,occasion,$(OCCASION_SET))

model-gather:
	@$(call model_check,gather,gather,$(GATHER_SET))

# One bank, with the wait of the oldest RE counted
model-gather-wait:
	@$(call model_check,gather,gather_wait,NB=1 CHECK_WAIT=1 WAITMAX=$(GATHER_WAITMAX) $(GATHER_SET))
