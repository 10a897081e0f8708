# ============================================================================
# random_starts.mk  Bench runs of the RTL from random start states
# ============================================================================

RANDOM_STARTS          ?= build/random_starts
RANDOM_START_RUNS      := clock_stop calibration resets commit_resets scan
RANDOM_START_LIMIT     ?= 40
RANDOM_START_PERIOD_NS := 8

# Seeds 9, 32 and 39 start with the calibration reset already low and a unit
# busy behind its closed clock gate, which only initial edges clear
RANDOM_START_SEEDS := 9 32 39 1 2 4

# ----------------------------------------------------------------------------
# Bench builds
# ----------------------------------------------------------------------------

# With initial edges, and without them as the bad input
$(RANDOM_STARTS)/edges/bench: $(RTL) tb/taimen_hdc_tb.sv tools/random_starts.mk
	@mkdir -p $(dir $@)
	$(call random_start_build,$(dir $@),$(RANDOM_START_EDGES)) > $(dir $@)build.log 2>&1 \
	  || { tail -20 $(dir $@)build.log; exit 1; }

$(RANDOM_STARTS)/plain/bench: $(RTL) tb/taimen_hdc_tb.sv tools/random_starts.mk
	@mkdir -p $(dir $@)
	$(call random_start_build,$(dir $@),) > $(dir $@)build.log 2>&1 \
	  || { tail -20 $(dir $@)build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs: $(call random_start_check,BENCH,LOGS,SEEDS,RUNS)
# ----------------------------------------------------------------------------

# A run passes on exit 0 with a BENCH PASS line and no BENCH FAIL line. The
# plusargs of each run are those of the sign-off list.
define random_start_check
mkdir -p $(2); failed=""; \
for seed in $(3); do \
  for run in $(4); do \
    log=$(2)/$$run.$$seed.log; start=$$(date +%s%N); \
    timeout $(RANDOM_START_LIMIT) $(call random_start_run,$(1),$$seed,+test=$$run +seed=1 +period_ns=$(RANDOM_START_PERIOD_NS)) \
      > $$log 2>&1; status=$$?; \
    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
      result=pass; \
    else \
      result=FAIL; failed="$$failed $$run/$$seed"; \
    fi; \
    printf '%-14s %4s  %-4s  %6d ms\n' $$run $$seed $$result $$milliseconds; \
  done; \
done; \
test -z "$$failed" || { echo "random starts failed:$$failed"; false; }
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

random-starts: $(RANDOM_STARTS)/edges/bench
	@$(call random_start_check,$<,$(RANDOM_STARTS)/edges/logs,$(RANDOM_START_SEEDS),$(RANDOM_START_RUNS))

# Without initial edges, clock_stop at seed 9 must hang on the stop handshake
random-starts-bad: $(RANDOM_STARTS)/plain/bench
	@( $(call random_start_check,$<,$(RANDOM_STARTS)/plain/logs,9,clock_stop) ); \
	  test $$? -ne 0 || { echo "random starts: seed 9 passed without initial edges"; exit 1; }
	@grep -q 'BENCH FAIL .*no cal_stop_ack' $(RANDOM_STARTS)/plain/logs/clock_stop.9.log \
	  || { echo "random starts: seed 9 failed, but not on the stop handshake"; exit 1; }
	@echo "seed 9 without initial edges rejected as expected"
