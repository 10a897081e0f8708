# ============================================================================
# four_state_netlist.mk  Bench runs of the netlist from an unknown start
# ============================================================================

XSTART_NETLIST          ?= $(BUILD)/final/$(TOP).v
XSTART_BENCH            ?= tb/taimen_hdc_tb.sv
FOUR_STATE_NETLIST_DIR  ?= build/four_state_netlist
FOUR_STATE_NETLIST_RUNS := clock_stop calibration resets
FOUR_STATE_NETLIST_SEEDS := 1 2 3

# The bad input is the routed netlist with the reset of the solver
# accumulator's sign tied off, as it was before release 1.1
FOUR_STATE_NETLIST_BAD  ?= $(FOUR_STATE_NETLIST_DIR)/bad.v
FOUR_STATE_TIED_RESET   := u_solver.accumulator_sign$$

.PHONY: four-state-netlist four-state-netlist-bad

# ----------------------------------------------------------------------------
# Runs: $(call four_state_netlist_check,NETLIST,BENCH,FOLDER)
# ----------------------------------------------------------------------------

# The runs go side by side, one per run and seed, every reset held for its
# minimum length. The
# simulator exits 0 on a failing bench, so a run passes only on exit 0 with a
# BENCH PASS line and no BENCH FAIL line. A bench that ignores +min_resets
# prints no line on the reset lengths and fails.
define four_state_netlist_check
for run in $(FOUR_STATE_NETLIST_RUNS); do for seed in $(FOUR_STATE_NETLIST_SEEDS); do \
  work=$(3)/$$run.$$seed; \
  rm -rf $$work; mkdir -p $$work; ln -s $(CURDIR)/tests $$work/tests; \
  ( start=$$(date +%s); \
    ( $(call four_state_netlist,$$work,$(1),$(2),+test=$$run +seed=$$seed +min_resets) ) \
      > $$work/run.log 2>&1; \
    echo "$$? $$(( $$(date +%s) - start ))" > $$work/status ) & \
done; done; \
wait; failed=""; \
for run in $(FOUR_STATE_NETLIST_RUNS); do for seed in $(FOUR_STATE_NETLIST_SEEDS); do \
  log=$(3)/$$run.$$seed/run.log; status=1; seconds=0; \
  read status seconds < $(3)/$$run.$$seed/status || status=1; \
  first=$$(grep -m1 'BENCH FAIL' $$log); \
  if [ -z "$$first" ] && ! grep -q 'resets held for their minimum length' $$log; then \
    first="resets not held for their minimum length"; \
  fi; \
  if [ -z "$$first" ] && { [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; }; then \
    first="exit $$status, no BENCH PASS line: $$(grep -m1 -i 'error' $$log || tail -1 $$log)"; \
  fi; \
  if [ -z "$$first" ]; then \
    result=pass; \
  else \
    result=FAIL; failed="$$failed $$run/$$seed"; \
  fi; \
  printf '%-12s %4s %-4s %5d s  %s\n' $$run $$seed $$result $$seconds "$$first"; \
done; done; \
test -z "$$failed" || { echo "four-state netlist runs failed:$$failed"; false; }
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The netlists are not prerequisites, so that the check never starts a layout
# stage. A missing netlist or bench fails the check.
four_state_netlist_inputs = for file in $(1) $(2); do \
  test -f $$file || { echo "four-state netlist: no $$file"; exit 1; }; done

# Routed netlist of main
four-state-netlist:
	@$(call four_state_netlist_inputs,$(XSTART_NETLIST),$(XSTART_BENCH))
	@$(call four_state_netlist_check,$(XSTART_NETLIST),$(XSTART_BENCH),$(FOUR_STATE_NETLIST_DIR)/good)

# Without that reset the unknown sign bit reaches the solver state, and
# clock_stop must fail on an unknown cal_stop_ack or reg_irq, the outputs that
# calibration drives through its stop handshake and its reports
four-state-netlist-bad:
	@$(call four_state_netlist_inputs,$(XSTART_NETLIST),$(XSTART_BENCH))
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	$(PYTHON) checks/prepare_netlist.py $(XSTART_NETLIST) $(FOUR_STATE_NETLIST_BAD) --tie-reset '$(FOUR_STATE_TIED_RESET)'
	@( $(call four_state_netlist_check,$(FOUR_STATE_NETLIST_BAD),$(XSTART_BENCH),$(FOUR_STATE_NETLIST_DIR)/bad) ); \
	  test $$? -ne 0 || { echo "four-state netlist: the netlist without the sign reset passed"; exit 1; }
	@grep -E -q 'BENCH FAIL .*: unknown control output after reset \(.* (cal_stop_ack|reg_irq) x ' $(FOUR_STATE_NETLIST_DIR)/bad/clock_stop.1/run.log \
	  || { echo "four-state netlist: clock_stop failed without the sign reset, but not on an unknown cal_stop_ack or reg_irq"; exit 1; }
	@echo "netlist without the sign reset rejected as expected"
