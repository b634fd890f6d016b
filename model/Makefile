# Model checks of the counter pipeline and frame ring

BUILD := ../build/model
MODELS := counter_pipeline frame_ring

.PHONY: model
model: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

# Generate verifier
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads 4 --output $@ $<

# Compile verifier
$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%)

# Run verifier, failing on an error or after five minutes
TIME_LIMIT := 300

.PHONY: $(MODELS:%=check-%)
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "Checking $* (limit $(TIME_LIMIT) s, log in $(BUILD)/$*.log)"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	sed -n "/error trace for the error/{n;n;p}" $(BUILD)/$*.log; \
	sed -n "/^Status:/,\$$p" $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(TIME_LIMIT) s"; fi; \
	exit $$status
