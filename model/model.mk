# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := buffer pipeline

# Broken copies and the error that each must stop on
MODEL_FAULTS := \
  buffer_request_open_burst \
  buffer_burst_open_late \
  pipeline_close_during_append \
  pipeline_close_during_lookup \
  pipeline_jump_past_copy \
  pipeline_jump_ahead_of_tick \
  pipeline_late_bind_stale \
  pipeline_late_bind_registered \
  pipeline_late_bind_wheel \
  pipeline_write_tick_live \
  pipeline_write_tick_ahead \
  pipeline_resting_read \
  pipeline_descriptor_room \
  pipeline_lookup_forward \
  pipeline_promise_late \
  pipeline_stage_in_room \
  pipeline_next_bit_append \
  pipeline_next_bit_clear
buffer_request_open_burst_EXPECT := every packet in external memory is still to be requested
buffer_burst_open_late_EXPECT := every packet in external memory is still to be requested
pipeline_close_during_append_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_close_during_lookup_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_jump_past_copy_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_jump_ahead_of_tick_EXPECT := the slot in service never passes the tick of the next cycle
pipeline_late_bind_stale_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_late_bind_registered_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_late_bind_wheel_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_write_tick_live_EXPECT := no copy is bound to a slot that has closed or been jumped
pipeline_write_tick_ahead_EXPECT := no copy is bound past its own tick and the tick of its write
pipeline_resting_read_EXPECT := deadlock
pipeline_descriptor_room_EXPECT := the free descriptors cover every promise
pipeline_lookup_forward_EXPECT := copies keep their order within a slot
pipeline_promise_late_EXPECT := the free descriptors cover every promise
pipeline_stage_in_room_EXPECT := the free descriptors cover every promise
pipeline_next_bit_append_EXPECT := the registered next-slot bit follows the calendar
pipeline_next_bit_clear_EXPECT := the registered next-slot bit follows the calendar

.PHONY: model model-faults model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/faults/%.m $(MODEL_BUILD)/faults/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/faults/%.bin

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)
	@echo "model: all models PASS"

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.result)
	@echo "model: every broken copy stopped on its error"

model-force:

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	@rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

# Make each broken copy from its model and its patch
# A copy is made again when either model changes, not only its patch.
$(MODEL_BUILD)/faults/%.m: tests/cases/model/%.patch $(MODEL_NAMES:%=model/%.m)
	@mkdir -p $(@D)
	@echo "model: patching model/$(firstword $(subst _, ,$*)).m with $<"
	@patch --quiet -o $$(realpath $(@D))/$(@F) model/$(firstword $(subst _, ,$*)).m < $<

# Run broken copies on one thread so that the trace is a shortest one
$(MODEL_BUILD)/faults/%.c: $(MODEL_BUILD)/faults/%.m
	@echo "model: generating $@"
	@rumur --quiet --threads $(or $($*_THREADS),1) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	@cc -O2 -mcx16 -o $@ $< -lpthread

# Check one model, and stop on an error or a run past the time limit
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin model-force
	@echo "model: checking $*, at most $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, past $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAIL, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	echo "model: $* PASS, $$summary ($$seconds s wall)" | tee $@

# Check that a broken copy stops on its own error
$(MODEL_BUILD)/faults/%.result: $(MODEL_BUILD)/faults/%.bin model-force
	@echo "model: checking broken copy $*, expecting: $($*_EXPECT)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/faults/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, past $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -A2 -e "error trace for the error" -e "violated:" $(MODEL_BUILD)/faults/$*.log | grep -q "$($*_EXPECT)"; then \
	  echo "model: $* FAIL, did not stop on its error"; \
	  exit 1; \
	fi; \
	echo "model: $* PASS, stopped after $$(grep -c '^Rule' $(MODEL_BUILD)/faults/$*.log) steps" | tee $@
