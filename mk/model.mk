MODEL_DIR := $(BUILD)/model
MODELS := acc_pipeline spine_slice
MODEL_THREADS ?= 2
MODEL_SECONDS := 300

.PHONY: model model-mutants model-tool
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes has to be cut down, so the timeout is a failure
model: model-tool $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@failed=0; \
	for name in $(MODELS); do \
		log=$(MODEL_DIR)/$$name.log; \
		timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
			result="no error"; \
		elif [ $$status -eq 124 ]; then \
			result="FAIL: ran past $(MODEL_SECONDS) s"; failed=1; \
		else \
			result="FAIL: $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; failed=1; \
		fi; \
		printf '%-14s %s, %s\n' $$name "$$result" "$$(grep -E 'states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	done; \
	exit $$failed

# each mutant is one sed script on a model and the error that must stop it
MODEL_MUTANTS := \
  acc_pipeline.spacing2 \
  acc_pipeline.forward_a3 \
  acc_pipeline.forward_own_lane \
  acc_pipeline.no_reservation \
  acc_pipeline.drain_credit \
  acc_pipeline.drain_stuck \
  spine_slice.ready_while_launched \
  spine_slice.busy_resets_low \
  spine_slice.start_inside_packet \
  spine_slice.merge_credit \
  spine_slice.source_not_reset

model_mutant.acc_pipeline.spacing2 := s/ & !Older(word, 2)//
model_expect.acc_pipeline.spacing2 := stale read
model_mutant.acc_pipeline.forward_a3 := s/^  FORWARD: 4;/  FORWARD: 3;/
model_expect.acc_pipeline.forward_a3 := stale read
model_mutant.acc_pipeline.forward_own_lane := s/if pipe\[m\]\[FORWARD\].valid then/if m = l \& pipe[m][FORWARD].valid then/
model_expect.acc_pipeline.forward_own_lane := stale read
model_mutant.acc_pipeline.no_reservation := s/return !WriteReserved(BankOf(word)) & Spaced(word);/return Spaced(word);/
model_expect.acc_pipeline.no_reservation := bank port used twice
model_mutant.acc_pipeline.drain_credit := s/buffered + DrainsInFlight() >= ENTRIES/buffered >= ENTRIES/
model_expect.acc_pipeline.drain_credit := drain buffer overflow
model_mutant.acc_pipeline.drain_stuck := s/buffered + DrainsInFlight() >= ENTRIES/buffered + DrainsInFlight() >= 0/
model_expect.acc_pipeline.drain_stuck := deadlock

model_mutant.spine_slice.ready_while_launched := s/return spine = SpineIdle & !/return (spine = SpineIdle | spine = Launched) \& !/
model_expect.spine_slice.ready_while_launched := busy slice|inside a window packet
model_mutant.spine_slice.busy_resets_low := s/up\[p\].busy := true;/up[p].busy := false;/
model_expect.spine_slice.busy_resets_low := busy from a slice|busy slice|inside a window packet
model_mutant.spine_slice.start_inside_packet := s/if start_pending & loader = Between & !accepted then/if start_pending \& !accepted then/
model_expect.spine_slice.start_inside_packet := busy slice|inside a window packet
model_mutant.spine_slice.merge_credit := s/if ready_history\[1\] then limit := limit + 1; end;//
model_expect.spine_slice.merge_credit := output buffer overflow
model_mutant.spine_slice.source_not_reset := s/^  source_open := false;/  if isundefined(source_open) then source_open := false; end;/;s/^  window := NoBeat;/  if isundefined(window) then window := NoBeat; end;/
model_expect.spine_slice.source_not_reset := window framing

define mutant_run
	base=model/$(firstword $(subst ., ,$(1))).m; \
	file=$(MODEL_DIR)/mutants/$(1); \
	sed -e '$(model_mutant.$(1))' $$base > $$file.m; \
	if cmp -s $$base $$file.m; then \
		echo "$(1): sed script no longer matches the model"; failed=1; \
	else \
		rumur --quiet --threads $(MODEL_THREADS) --output $$file.c $$file.m && \
		cc -O2 -mcx16 -o $$file.verifier $$file.c -lpthread && \
		timeout $(MODEL_SECONDS) $$file.verifier > $$file.log 2>&1; \
		found=$$(grep -A2 'error trace for' $$file.log | tail -1 | sed 's/^[[:space:]]*//'); \
		if echo "$$found" | grep -qE '$(model_expect.$(1))'; then \
			echo "$(1): caught, $$found"; \
		else \
			echo "$(1): NOT CAUGHT, $${found:-no error}"; failed=1; \
		fi; \
	fi;
endef

model-mutants: model-tool
	@mkdir -p $(MODEL_DIR)/mutants
	@failed=0; \
	$(foreach mutant,$(MODEL_MUTANTS),$(call mutant_run,$(mutant))) \
	exit $$failed
