RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD ?= ../../build/murphi

MODELS := protocol pipeline

# Generic x86-64 code with 16-byte compare-and-swap, which the verifier's lock-free set needs.
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all model rumur $(MODELS:%=run-%)

all: model

model: $(MODELS:%=run-%)

rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "ERROR: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(BUILD)/%.c: %.m | rumur
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "checking $*"
	@$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  sed -n '/^Status:/,$$p' $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "ERROR: model $* failed, see $(BUILD)/$*.log" >&2; exit 1; fi
