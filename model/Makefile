# ----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD   := ../build/model
MODELS  := rae_message rae_pipeline
RUMUR   := rumur
CC      := cc
LIMIT   := 300

RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --pack-state off
CFLAGS      := -O2 -mcx16

.PHONY: all run clean $(addprefix run-,$(MODELS))
.SECONDARY:

all: run

run: $(addprefix run-,$(MODELS))

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# A run passes only on a clean finish with every cover point reached.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@echo "model $*: running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: time limit of $(LIMIT) s exceeded"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  sed -n '/error trace for/{n;n;p}' $(BUILD)/$*.log | head -1; \
	  echo "MODEL FAIL $*: violation or deadlock, trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	if grep -q 'hit 0 times' $(BUILD)/$*.log; then \
	  grep 'hit 0 times' $(BUILD)/$*.log; \
	  echo "MODEL FAIL $*: cover point never reached"; exit 1; \
	fi; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	echo "MODEL PASS $* in $$seconds s"

clean:
	rm -rf $(BUILD)
