# -----------------------------------------------------------------------------
# model.mk
# Builds and runs the Murphi protocol models
# -----------------------------------------------------------------------------

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_NAMES   := so_messages so_release

# Checker settings
RUMUR         ?= rumur
MODEL_THREADS ?= 4
MODEL_LIMIT   := 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuck

# A seen-state set of 256 MB from the start and unpacked states take about a
# sixth off the run time, at under 400 MB of memory for each model.
RUMUR_FLAGS   += --set-capacity 268435456 --pack-state off
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-tool model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=model-run-%)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (install the rumur package)"; exit 1; }

# Verifier source and binary
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run; a pattern target with no file, so every call of make model runs it again.
# An error, a deadlock, a liveness failure or the time limit all fail the target.
model-run-%: $(MODEL_BUILD)/%.bin
	@echo "model: $* (limit $(MODEL_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	echo "model: $* exit $$status after $$((end - start)) s, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED: time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log | head -4; \
	  echo "model: $* FAILED"; exit 1; \
	fi; \
	echo "model: $* passed"

# Broken variants of the message model, each of which must fail
model-variants: | model-tool
	python3 $(MODEL_SOURCE)/variants.py --build $(MODEL_BUILD)/variants
