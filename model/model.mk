# ===========================================================================
# model.mk : protocol model checks (make model, make model-selftest)
# ===========================================================================

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Verifier generation and compile
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --set-capacity 1073741824 --colour off
MODEL_CFLAGS      := -O2 -mcx16

# The message model ends each run in an idle state, so only a state with no
# move at all is a deadlock. The pipeline model restarts, so it keeps the
# default check, in which a state whose every move stalls is a deadlock.
MODEL_FLAGS_message  := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuttering

.PHONY: model model-selftest model-always
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

model: $(MODEL_OUT)/message.pass $(MODEL_OUT)/pipeline.pass

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$*) $< -o $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and reports
# no error, which includes every cover being reached.
# The verifiers run on every call, because a pass is not kept between runs
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin model-always
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$(MODEL_OUT)/$*.bin > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e Undefined -e 'states explored' -e 'liveness constraints' $(MODEL_OUT)/$*.log | tail -n 20; \
	if [ $$status -eq 124 ]; then echo "MODEL $* FAIL: past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "MODEL $* FAIL: exit $$status"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "MODEL $* FAIL: no verdict"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*//' > $@
	@echo "MODEL $* PASS: $$(cat $@)"

# ---------------------------------------------------------------------------
# Self-test: each variant turns off one design rule and must fail with the
# named check
# ---------------------------------------------------------------------------

MODEL_VARIANTS := message:MESH_ORDER:order \
                  message:EVICT_KEEPS_SHARERS:inclusion \
                  pipeline:SET_HOLD:older.write-back

model-selftest:
	@mkdir -p $(MODEL_OUT)/selftest
	@fails=0; \
	for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%%:*}; rest=$${variant#*:}; name=$${rest%%:*}; expect=$${rest#*:}; \
	  base=$(MODEL_OUT)/selftest/$${model}_$${name}; \
	  sed "s/^\(  $$name *\): true;/\1: false;/" $(MODEL_SRC)/$$model.m > $$base.m; \
	  if ! grep -q "^  $$name *: false;" $$base.m; then \
	    echo "SELFTEST $$model $$name FAIL: switch not found"; fails=1; continue; fi; \
	  flags=$$( [ $$model = message ] && echo "$(MODEL_FLAGS_message)" || echo "$(MODEL_FLAGS_pipeline)" ); \
	  $(RUMUR) $(MODEL_RUMUR_FLAGS) $$flags $$base.m -o $$base.c && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { \
	    echo "SELFTEST $$model $$name FAIL: build"; fails=1; continue; }; \
	  timeout $(MODEL_LIMIT) ./$$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -E -q "(Assertion failed|invariant \").*$$expect" $$base.log; then \
	    echo "SELFTEST $$model $$name PASS: $$(grep -E -m1 'Assertion failed|invariant "' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "SELFTEST $$model $$name FAIL: exit $$status, expected a failed $$expect check"; fails=1; \
	  fi; \
	done; \
	exit $$fails
