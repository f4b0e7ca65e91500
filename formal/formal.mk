MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# the verifier's seen-state set uses 16-byte compare-and-swap
MODEL_CFLAGS := -O2 -mcx16

# $(1) model, $(2) source, $(3) threads
define model_build
	rumur --threads $(3) --output $(MODEL_DIR)/$(1).c $(2)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# $(1) model, $(2) source
define model_pass
	$(call model_build,$(1),$(2),$(MODEL_THREADS))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$(1).log
	@echo "model $(1): pass, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -1 | sed 's/^\s*//')"
endef

# $(1) model, $(2) constant, $(3) expected message; the variant flips one
# constant from true to false and must fail with that message. one thread
# keeps the search breadth-first, so the trace is a shortest one.
define model_fail
	sed 's/^  $(2) : true;/  $(2) : false;/' $(MODEL_SOURCE_$(1)) > $(MODEL_DIR)/$(1).m
	! cmp -s $(MODEL_SOURCE_$(1)) $(MODEL_DIR)/$(1).m
	$(call model_build,$(1),$(MODEL_DIR)/$(1).m,1)
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q "Assertion failed: .*$(3)" $(MODEL_DIR)/$(1).log
	@echo "model $(1): fails as expected, $(3)"
endef

MODEL_SOURCE_messages_owner := formal/tile_messages.m
MODEL_SOURCE_messages_old_sweep := formal/tile_messages.m
MODEL_SOURCE_messages_number := formal/tile_messages.m
MODEL_SOURCE_messages_number_early := formal/tile_messages.m
MODEL_SOURCE_messages_wrap := formal/tile_messages.m
MODEL_SOURCE_pipeline_valid := formal/tile_pipeline.m
MODEL_SOURCE_pipeline_frame := formal/tile_pipeline.m

.PHONY: model
model:
	mkdir -p $(MODEL_DIR)
	$(call model_pass,tile_messages,formal/tile_messages.m)
	$(call model_pass,tile_pipeline,formal/tile_pipeline.m)
	$(call model_fail,messages_owner,CHECK_OWNER,hides a visible chunk)
	$(call model_fail,messages_old_sweep,DISCARD_OLD_SWEEP,hides a visible chunk)
	$(call model_fail,messages_number,CHECK_CLEAR_NUMBER,hides a chunk of another frame)
	$(call model_fail,messages_number_early,APPLY_NUMBER_WITH_EPOCH,hides a chunk of another frame)
	$(call model_fail,messages_wrap,FRAMES_WITHIN_WRAP,hides a chunk of another frame)
	$(call model_fail,pipeline_valid,SAMPLE_VALID_AT_READ,hides a chunk that the true depth leaves visible)
	$(call model_fail,pipeline_frame,FRAME_CHECK,hides a chunk that the true depth leaves visible)
