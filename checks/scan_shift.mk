# ============================================================================
# scan_shift.mk  Scan chains, their clock roots and the shift
# ============================================================================

NETLIST     ?= $(BUILD)/final/$(TOP).v
SCAN_SHIFT  := build/scan_shift
SCAN_CHAINS := $(BUILD)/checks/scan_chains
BROKEN      := 5
SWAPPED     := 4 12

.PHONY: scan-shift scan-shift-bad check-scan-chains check-scan-chains-bad

# ----------------------------------------------------------------------------
# Chains and clock roots
# ----------------------------------------------------------------------------

# 16 chains from scan_in to scan_out over every scan flip-flop, each chain on
# one functional clock port
check-scan-chains: $(NETLIST)
	@mkdir -p $(SCAN_CHAINS)
	$(PYTHON) checks/scan_chains.py $(NETLIST) $(SCAN_CHAINS)/chains.txt \
	  > $(SCAN_CHAINS)/chains.log 2>&1; status=$$?; cat $(SCAN_CHAINS)/chains.log; \
	  test $$status -eq 0

# $(call chains_refused,CASE,NETLIST,EXIT,FAILURE)
define chains_refused
$(PYTHON) checks/scan_chains.py $(2) $(SCAN_CHAINS)/bad/$(1).txt > $(SCAN_CHAINS)/bad/$(1).log 2>&1; \
  status=$$?; cat $(SCAN_CHAINS)/bad/$(1).log; \
  test $$status -eq $(3) || { echo "scan chains: $(1) expected exit $(3), got $$status"; exit 1; }
@grep -q '^FAIL $(4)' $(SCAN_CHAINS)/bad/$(1).log || { echo "scan chains: $(1) not reported"; exit 1; }
endef

# Copies of the netlist in which the middle flip-flops of cal chain 4 and smp
# chain 12 trade places, chain $(BROKEN) loses a flip-flop, the first clock gate
# becomes sg13g2_lgcp_1, which the tracer does not take for a clock cell, and
# a line cannot be read, then a netlist that does not exist
check-scan-chains-bad: $(NETLIST)
	@mkdir -p $(SCAN_CHAINS)/bad
	$(PYTHON) checks/scan_chains.py $(NETLIST) $(SCAN_CHAINS)/bad/chains.txt \
	  --swap-chains $(SWAPPED) --swapped $(SCAN_CHAINS)/bad/swapped.v \
	  --break-chain $(BROKEN) --broken $(SCAN_CHAINS)/bad/broken.v
	$(call chains_refused,swapped,$(SCAN_CHAINS)/bad/swapped.v,1,scan clocks: chain $(word 1,$(SWAPPED)) mixes)
	@grep -q '^FAIL scan clocks: chain $(word 2,$(SWAPPED)) mixes' $(SCAN_CHAINS)/bad/swapped.log \
	  || { echo "scan chains: chain $(word 2,$(SWAPPED)) not reported"; exit 1; }
	$(call chains_refused,broken,$(SCAN_CHAINS)/bad/broken.v,1,scan chains: chain $(BROKEN): )
	{ echo "// Written by checks/scan_shift.mk from $(NETLIST), first clock gate renamed"; \
	  sed '0,/^ sg13g2_slgcp_1 /s// sg13g2_lgcp_1 /' $(NETLIST); } > $(SCAN_CHAINS)/bad/unknown_gate.v
	$(call chains_refused,unknown_gate,$(SCAN_CHAINS)/bad/unknown_gate.v,1,scan clocks: .* without a functional clock root)
	@grep -q 'driven by sg13g2_lgcp_1 .*, not a clock cell' $(SCAN_CHAINS)/bad/unknown_gate.log \
	  || { echo "scan chains: the unknown gate was not named"; exit 1; }
	{ echo "// Written by checks/scan_shift.mk from $(NETLIST), one line not read"; \
	  sed 's/^endmodule/ initial begin end\nendmodule/' $(NETLIST); } > $(SCAN_CHAINS)/bad/unread.v
	$(call chains_refused,unread,$(SCAN_CHAINS)/bad/unread.v,2,scan chains: .*expected)
	rm -f $(SCAN_CHAINS)/bad/missing.v
	$(call chains_refused,missing,$(SCAN_CHAINS)/bad/missing.v,2,scan chains: .*No such file)
	@echo "mixed, broken and untraceable chains rejected as expected"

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
