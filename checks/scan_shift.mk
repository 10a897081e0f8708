# ============================================================================
# scan_shift.mk  Scan shift through every chain of the routed netlist
# ============================================================================

NETLIST    ?= $(BUILD)/final/$(TOP).v
SCAN_SHIFT := build/scan_shift
BROKEN     := 5

.PHONY: scan-shift scan-shift-bad

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

# Chains traced from the netlist, then a shift through all of them with the
# resets released and asserted
scan-shift: $(NETLIST)
	@mkdir -p $(SCAN_SHIFT)/good
	$(PYTHON) checks/scan_chains.py $(NETLIST) $(SCAN_SHIFT)/good/chains.txt
	( $(call scan_shift_sim,$(SCAN_SHIFT)/good/sim,$(NETLIST),$(SCAN_SHIFT)/good/chains.txt) ) \
	  > $(SCAN_SHIFT)/good/sim.log 2>&1; status=$$?; \
	  grep 'SCAN' $(SCAN_SHIFT)/good/sim.log | head -40; \
	  test $$status -eq 0 || { tail -20 $(SCAN_SHIFT)/good/sim.log; echo "scan shift: simulation exit $$status"; exit 1; }
	@grep -q 'SCAN PASS' $(SCAN_SHIFT)/good/sim.log || { echo "scan shift: no pass line"; exit 1; }

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

# A copy with one flip-flop cut out of the middle of chain $(BROKEN) must be
# refused by the tracer, and the shift with the good chain table must fail on
# that chain alone
scan-shift-bad: $(NETLIST)
	@mkdir -p $(SCAN_SHIFT)/bad
	$(PYTHON) checks/scan_chains.py $(NETLIST) $(SCAN_SHIFT)/bad/chains.txt \
	  --break-chain $(BROKEN) --broken $(SCAN_SHIFT)/bad/$(TOP)_broken.v
	$(PYTHON) checks/scan_chains.py $(SCAN_SHIFT)/bad/$(TOP)_broken.v $(SCAN_SHIFT)/bad/broken_chains.txt \
	  > $(SCAN_SHIFT)/bad/trace.log 2>&1; status=$$?; cat $(SCAN_SHIFT)/bad/trace.log; \
	  test $$status -eq 1 || { echo "scan shift: tracer expected exit 1, got $$status"; exit 1; }
	@grep -q '^FAIL scan chains: chain $(BROKEN): ' $(SCAN_SHIFT)/bad/trace.log \
	  || { echo "scan shift: tracer did not name chain $(BROKEN)"; exit 1; }
	( $(call scan_shift_sim,$(SCAN_SHIFT)/bad/sim,$(SCAN_SHIFT)/bad/$(TOP)_broken.v,$(SCAN_SHIFT)/bad/chains.txt) ) \
	  > $(SCAN_SHIFT)/bad/sim.log 2>&1; status=$$?; \
	  grep 'SCAN FAIL' $(SCAN_SHIFT)/bad/sim.log; \
	  test $$status -ne 0 || { echo "scan shift: simulation of the broken chain passed"; exit 1; }
	@for case in released asserted; do \
	  grep -q "SCAN FAIL resets $$case: chain $(BROKEN) " $(SCAN_SHIFT)/bad/sim.log \
	    || { echo "scan shift: chain $(BROKEN) did not fail with the resets $$case"; exit 1; }; \
	done
	@test $$(grep -c 'SCAN FAIL resets .*: chain ' $(SCAN_SHIFT)/bad/sim.log) -eq 2 \
	  || { echo "scan shift: chains other than $(BROKEN) failed"; exit 1; }
	@echo "broken chain $(BROKEN) rejected as expected"
