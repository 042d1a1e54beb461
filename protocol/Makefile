# ============================================================================
# Makefile
# Murphi protocol and pipeline model checks
# ============================================================================

BUILD   ?= ../build/protocol
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 2
LIMIT   ?= 290

# ----------------------------------------------------------------------------
# Checks and their constant settings
# ----------------------------------------------------------------------------

MODEL_message_reuse  := message.m
MODEL_message_window := message.m
MODEL_pipeline_bank  := pipeline.m
MODEL_pipeline_loss  := pipeline.m
SET_message_reuse    :=
SET_message_window   := MESSAGE_COUNT=1 WINDOW=1
SET_pipeline_bank    :=
SET_pipeline_loss    := BANK_PART=false LOSS_PART=true

# Rules as first written, each expected to fail with a trace
MODEL_first_message       := message.m
MODEL_first_pipeline_bank := pipeline.m
MODEL_first_pipeline_loss := pipeline.m
SET_first_message         := GENERATION_RULE=false SLOT_CONTEXT=false
SET_first_pipeline_bank   := PARITY_RULE=false
SET_first_pipeline_loss   := BANK_PART=false LOSS_PART=true FORWARD_RULE=false

CHECKS   := message_reuse message_window pipeline_bank pipeline_loss
FINDINGS := first_message first_pipeline_bank first_pipeline_loss

.PHONY: all findings clean
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.pass)

findings: $(FINDINGS:%=$(BUILD)/%.trace)

# ----------------------------------------------------------------------------
# Model text with constants set, verifier, run
# ----------------------------------------------------------------------------

$(BUILD)/%.m: Makefile message.m pipeline.m
	@mkdir -p $(BUILD)
	cp $(MODEL_$*) $@
	for setting in $(SET_$*); do \
	  sed -i "s/^\(  $${setting%%=*} *: *\)[^;]*;/\1$${setting#*=};/" $@ ; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --deadlock-detection off --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	( time timeout $(LIMIT) $< ) > $(BUILD)/$*.log 2>&1 || true
	grep -v "explored\|further liveness" $(BUILD)/$*.log | tail -8
	grep -q "No error found" $(BUILD)/$*.log
	touch $@

# A finding passes when its verifier stops on an error.
$(BUILD)/%.trace: $(BUILD)/%.verifier
	( timeout $(LIMIT) $< ) > $(BUILD)/$*.log 2>&1 || true
	grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -v "explored\|further liveness\|Undefined" $(BUILD)/$*.log > $@

clean:
	rm -rf $(BUILD)
