# ============================================================================
# four_state_netlist.mk  Bench runs of the netlist from an unknown start
# ============================================================================

XSTART_NETLIST          ?= build/eco1/final/$(TOP).v
XSTART_BENCH            ?= build/eco1/src/tb/taimen_hdc_tb.sv
FOUR_STATE_NETLIST_DIR  ?= build/four_state_netlist
FOUR_STATE_NETLIST_RUNS := clock_stop calibration resets
FOUR_STATE_NETLIST_BAD  ?= build/flow/main/final/$(TOP).v

.PHONY: four-state-netlist four-state-netlist-bad

# ----------------------------------------------------------------------------
# Runs: $(call four_state_netlist_check,NETLIST,BENCH,FOLDER)
# ----------------------------------------------------------------------------

# The runs go side by side, every reset held for its minimum length. The
# simulator exits 0 on a failing bench, so a run passes only on exit 0 with a
# BENCH PASS line and no BENCH FAIL line. A bench that ignores +min_resets
# prints no line on the reset lengths and fails.
define four_state_netlist_check
for run in $(FOUR_STATE_NETLIST_RUNS); do \
  rm -rf $(3)/$$run; mkdir -p $(3)/$$run; ln -s $(CURDIR)/tests $(3)/$$run/tests; \
  ( start=$$(date +%s); \
    ( $(call four_state_netlist,$(3)/$$run,$(1),$(2),+test=$$run +seed=1 +min_resets) ) \
      > $(3)/$$run/run.log 2>&1; \
    echo "$$? $$(( $$(date +%s) - start ))" > $(3)/$$run/status ) & \
done; \
wait; failed=""; \
for run in $(FOUR_STATE_NETLIST_RUNS); do \
  log=$(3)/$$run/run.log; status=1; seconds=0; \
  read status seconds < $(3)/$$run/status || status=1; \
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
    result=FAIL; failed="$$failed $$run"; \
  fi; \
  printf '%-12s %-4s %5d s  %s\n' $$run $$result $$seconds "$$first"; \
done; \
test -z "$$failed" || { echo "four-state netlist runs failed:$$failed"; false; }
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The netlists are not prerequisites, so that the check never starts a layout
# stage. A missing netlist or bench fails the check.
four_state_netlist_inputs = for file in $(1) $(2); do \
  test -f $$file || { echo "four-state netlist: no $$file"; exit 1; }; done

# Netlist after the reset of the accumulator sign bit
four-state-netlist:
	@$(call four_state_netlist_inputs,$(XSTART_NETLIST),$(XSTART_BENCH))
	@$(call four_state_netlist_check,$(XSTART_NETLIST),$(XSTART_BENCH),$(FOUR_STATE_NETLIST_DIR)/good)

# The routed 1.0 netlist must fail clock_stop once the unknown sign bit of
# the accumulator reaches the solver state
four-state-netlist-bad:
	@$(call four_state_netlist_inputs,$(FOUR_STATE_NETLIST_BAD),$(XSTART_BENCH))
	@( $(call four_state_netlist_check,$(FOUR_STATE_NETLIST_BAD),$(XSTART_BENCH),$(FOUR_STATE_NETLIST_DIR)/bad) ); \
	  test $$? -ne 0 || { echo "four-state netlist: the routed 1.0 netlist passed"; exit 1; }
	@grep -q 'BENCH FAIL .*: unknown control output after reset (.* reg_irq x ' $(FOUR_STATE_NETLIST_DIR)/bad/clock_stop/run.log \
	  || { echo "four-state netlist: clock_stop on the routed 1.0 netlist failed, but not on an unknown reg_irq"; exit 1; }
	@echo "routed 1.0 netlist rejected as expected"
