# ============================================================================
# equivalence.mk  Routed netlist against the RTL, and a planted fault
# ============================================================================

include tools/equivalence.mk

NETLIST          ?= $(BUILD)/final/$(TOP).v
EQUIVALENCE_WORK ?= $(BUILD)/equivalence

# Scan shift is held off and the chain ends are left out, since the RTL has no
# chains (scan_in unread, scan_out tied low)
EQUIVALENCE_CLOCKS            := smp_clk cal_clk reg_clk scan_clk
EQUIVALENCE_CONSTANTS         := scan_en=0
EQUIVALENCE_UNCHECKED_OUTPUTS := scan_out

# Planted fault, in the correction datapath of lane 0
EQUIVALENCE_FAULT := u_evaluator.g_lane[0].

.PHONY: equivalence equivalence-bad

# ----------------------------------------------------------------------------
# Proof of the netlist
# ----------------------------------------------------------------------------

equivalence: $(NETLIST) $(EQUIVALENCE_GUIDE)
	$(call prove_equal,$(NETLIST),$(EQUIVALENCE_WORK)/good,$(EQUIVALENCE_WORK)/good.log); \
	  status=$$?; tail -5 $(EQUIVALENCE_WORK)/good.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, no proof"; exit 1; }
	@echo "netlist proved equal to the RTL"

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# Only a difference with waves passes. No answer (exit 2) fails, since a
# proof that cannot tell the fault apart proves nothing either.
equivalence-bad: $(NETLIST) $(EQUIVALENCE_GUIDE)
	@mkdir -p $(EQUIVALENCE_WORK)
	$(PYTHON) checks/prepare_netlist.py $(NETLIST) $(EQUIVALENCE_WORK)/bad.v \
	  --plant-fault '$(EQUIVALENCE_FAULT)'
	$(call prove_equal,$(EQUIVALENCE_WORK)/bad.v,$(EQUIVALENCE_WORK)/bad,$(EQUIVALENCE_WORK)/bad.log); \
	  status=$$?; tail -5 $(EQUIVALENCE_WORK)/bad.log; \
	  test $$status -eq 1 || { echo "equivalence-bad: expected exit 1, got $$status"; exit 1; }
	@test -s $(EQUIVALENCE_WORK)/bad/layout/difference.vcd || { echo "equivalence-bad: no waves of the difference"; exit 1; }
	@echo "planted fault found as expected"
