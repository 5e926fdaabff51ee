# ----------------------------------------------------------------
# Makefile    Build and check the restore protocol models
# ----------------------------------------------------------------

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(HERE)/../../build/model
BUILD_DIR := $(abspath $(BUILD))

RUMUR     ?= rumur
CC        := gcc
THREADS   := 4
LIMIT     := 300

MODELS    := restore_messages restore_pipeline

.PHONY: all clean $(MODELS:%=check-%)
.SECONDARY:

all: $(MODELS:%=check-%)

# ================================================================
# Verifier build
# ================================================================

$(BUILD_DIR)/%.c: $(HERE)/%.m
	mkdir -p $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off \
	    --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ================================================================
# Checks
# ================================================================

# A time-out, a crash or a log without the verifier's clean summary
# fails the check, as does any reported error.
$(MODELS:%=check-%): check-%: $(BUILD_DIR)/%
	@timeout $(LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	    echo "$*: FAIL, not finished within $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD_DIR)/$*.log; then \
	    echo "$*: FAIL, exit status $$status, see $(BUILD_DIR)/$*.log"; exit 1; \
	fi; \
	summary=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $(BUILD_DIR)/$*.log \
	    | sed "s/^[[:space:]]*//"); \
	if [ -z "$$summary" ]; then \
	    echo "$*: FAIL, no state count in $(BUILD_DIR)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS, $$summary"

clean:
	rm -rf $(BUILD_DIR)
