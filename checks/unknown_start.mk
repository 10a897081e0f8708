# ============================================================================
# unknown_start.mk  Runs that differ only in the accumulator's start value
# ============================================================================

# Design review finding E1: after a reset the solver's accumulator holds any
# value until the first operation of a solve writes it. Each run sets it to
# one of these values after the resets, from the same random start of every
# other register, and the solver trace, port flags and bench results must
# not change with it.
ACCUMULATOR_START        := build/accumulator_start
ACCUMULATOR_START_VALUES := 00000000000 7ffffffffff 40000000000 3ffffffffff 15555555555
ACCUMULATOR_START_SEEDS  := 1 2 3
ACCUMULATOR_START_RUNS   := clock_stop calibration cases

.PHONY: accumulator-start accumulator-start-bad

$(ACCUMULATOR_START)/bench: $(RTL) tb/taimen_hdc_tb.sv tests/unknown_start/accumulator_start.sv tools/random_starts.mk
	@mkdir -p $(dir $@)
	$(call random_start_build,$(dir $@),$(RANDOM_START_EDGES) tests/unknown_start/accumulator_start.sv) \
	  > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# $(call accumulator_start_check,LOGS,PLUSARGS)
define accumulator_start_check
mkdir -p $(1); failed=""; \
for run in $(ACCUMULATOR_START_RUNS); do \
  for seed in $(ACCUMULATOR_START_SEEDS); do \
    traces=""; \
    for value in $(ACCUMULATOR_START_VALUES); do \
      log=$(1)/$$run.$$seed.$$value.log; \
      timeout $(RANDOM_START_LIMIT) $(call random_start_run,$(ACCUMULATOR_START)/bench,$$seed,+test=$$run +seed=1 +period_ns=$(RANDOM_START_PERIOD_NS) +accumulator_start=$$value $(2)) \
        > $$log 2>&1; status=$$?; \
      grep -qx 'BENCH PASS' $$log && [ $$status -eq 0 ] || failed="$$failed $$run/$$seed/$$value"; \
      grep -E '^(TRACE|PORT|FIGURE|BENCH|\[)' $$log > $$log.trace; \
      traces="$$traces $$(sha1sum < $$log.trace | cut -c1-12)"; \
    done; \
    distinct=$$(echo $$traces | tr ' ' '\n' | sort -u | wc -l); \
    printf '%-12s %2s  %d distinct trace(s) over %d start values\n' $$run $$seed $$distinct $(words $(ACCUMULATOR_START_VALUES)); \
    test $$distinct -eq 1 || failed="$$failed $$run/$$seed:traces"; \
  done; \
done; \
test -z "$$failed" || { echo "accumulator start:$$failed"; false; }
endef

accumulator-start: $(ACCUMULATOR_START)/bench
	@$(call accumulator_start_check,$(ACCUMULATOR_START)/logs,)

# Held at the start value for the whole run, the accumulator does matter,
# and the traces must differ
accumulator-start-bad: $(ACCUMULATOR_START)/bench
	@( $(call accumulator_start_check,$(ACCUMULATOR_START)/bad,+accumulator_force) ) > $(ACCUMULATOR_START)/bad.log 2>&1; \
	  status=$$?; tail -4 $(ACCUMULATOR_START)/bad.log; \
	  test $$status -ne 0 || { echo "accumulator start: a forced accumulator gave equal traces"; exit 1; }
	@grep -q 'traces' $(ACCUMULATOR_START)/bad.log || { echo "accumulator start: the forced runs failed, but not on their traces"; exit 1; }
	@echo "forced accumulator told apart as expected"
