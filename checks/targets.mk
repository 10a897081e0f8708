# ============================================================================
# targets.mk  Utilization, reset release, latency and divider count checks
# ============================================================================

.PHONY: check-utilization check-utilization-bad check-reset-release \
        check-reset-release-bad check-latency check-latency-bad \
        check-solver-count check-solver-count-bad

CHECK_LOGS      := $(BUILD)/checks
BAD_CHECK_LOGS  := build/checks
SLOW_LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LATENCY_NETLIST ?= $(BUILD)/final/$(TOP).v

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Only the scan-stage layout is judged. The placed and routed figures are
# printed beside it when their DEFs exist.
check-utilization: $(BUILD)/scan/$(TOP).odb
	@mkdir -p $(CHECK_LOGS)
	CHECK_DEF=$(BUILD)/scan/$(TOP).def CHECK_STAGE=start \
	  $(call lay_out,checks/utilization.tcl,$(CHECK_LOGS)/utilization_start.log); \
	  status=$$?; sed -n '/^ERROR/p;/^Utilization/,$$p' $(CHECK_LOGS)/utilization_start.log; \
	  for stage in placed:place routed:final; do \
	    def=$(BUILD)/$${stage#*:}/$(TOP).def; log=$(CHECK_LOGS)/utilization_$${stage%%:*}.log; \
	    if [ ! -f $$def ]; then echo "no $$def, $${stage%%:*} figures not printed"; continue; fi; \
	    CHECK_DEF=$$def CHECK_STAGE=$${stage%%:*} $(call lay_out,checks/utilization.tcl,$$log) || status=2; \
	    sed -n '/^ERROR/p;/^Utilization/,$$p' $$log; \
	  done; \
	  test $$status -eq 0

# A sparse layout must fail and a missing one must stop the check
check-utilization-bad:
	@mkdir -p $(BAD_CHECK_LOGS)
	rm -f $(BAD_CHECK_LOGS)/missing.def
	CHECK_DEF=checks/tests/bad_utilization.def CHECK_STAGE=start \
	  $(call lay_out,checks/utilization.tcl,$(BAD_CHECK_LOGS)/utilization_bad.log); \
	  status=$$?; sed -n '/^ERROR/p;/^Utilization/,$$p' $(BAD_CHECK_LOGS)/utilization_bad.log; \
	  test $$status -eq 1 || { echo "utilization: expected exit 1, got $$status"; exit 1; }
	@grep -q '^FAIL utilization: starting utilization' $(BAD_CHECK_LOGS)/utilization_bad.log \
	  || { echo "utilization: no failure line"; exit 1; }
	CHECK_DEF=$(BAD_CHECK_LOGS)/missing.def CHECK_STAGE=start \
	  $(call lay_out,checks/utilization.tcl,$(BAD_CHECK_LOGS)/utilization_missing.log); \
	  status=$$?; grep '^ERROR' $(BAD_CHECK_LOGS)/utilization_missing.log; \
	  test $$status -eq 2 || { echo "utilization: expected exit 2 without a DEF, got $$status"; exit 1; }
	@echo "sparse and missing layouts rejected as expected"

# ----------------------------------------------------------------------------
# Reset release, slow corner, functional mode
# ----------------------------------------------------------------------------

check-reset-release: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(CHECK_LOGS)
	CHECK_DEF=$(BUILD)/final/$(TOP).def CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
	  $(call lay_out,checks/reset_release.tcl,$(CHECK_LOGS)/reset_release.log); \
	  status=$$?; sed -n '/^ERROR/p;/^FAIL/p;/^Reset release/,$$p' $(CHECK_LOGS)/reset_release.log; \
	  test $$status -eq 0

# A synchronizer whose release runs through a delay chain longer than the
# sample period, timed with ideal clocks and no wires
check-reset-release-bad:
	@mkdir -p $(BAD_CHECK_LOGS)
	CHECK_NETLIST=checks/tests/bad_reset_release.v CHECK_SDC=checks/tests/bad_reset_release.sdc \
	  CHECK_SYNCS=u_clk_rst.u_smp_reset_sync \
	  $(call lay_out,checks/reset_release.tcl,$(BAD_CHECK_LOGS)/reset_release_bad.log); \
	  status=$$?; sed -n '/^ERROR/p;/^FAIL/p;/^Reset release/,$$p' $(BAD_CHECK_LOGS)/reset_release_bad.log; \
	  test $$status -eq 1 || { echo "reset release: expected exit 1, got $$status"; exit 1; }
	@grep -q '^FAIL recovery: u_clk_rst.u_smp_reset_sync: ' $(BAD_CHECK_LOGS)/reset_release_bad.log \
	  || { echo "reset release: no recovery failure"; exit 1; }
	@echo "late reset release rejected as expected"

# ----------------------------------------------------------------------------
# Latency in register stages
# ----------------------------------------------------------------------------

check-latency: $(LATENCY_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON) checks/latency.py $(LATENCY_NETLIST) $(SLOW_LIBERTY) --order $(ORDER) \
	  > $(CHECK_LOGS)/latency.log 2>&1; status=$$?; cat $(CHECK_LOGS)/latency.log; \
	  test $$status -eq 0

# Lane 1 of the committed netlist has one register more than the limit
check-latency-bad:
	@mkdir -p $(BAD_CHECK_LOGS)
	$(PYTHON) checks/latency.py checks/tests/bad_latency.v $(SLOW_LIBERTY) --order 3 \
	  > $(BAD_CHECK_LOGS)/latency_bad.log 2>&1; status=$$?; cat $(BAD_CHECK_LOGS)/latency_bad.log; \
	  test $$status -eq 1 || { echo "latency: expected exit 1, got $$status"; exit 1; }
	@grep -q '^FAIL latency: lane 1 takes up to 9 register stages, limit 8' $(BAD_CHECK_LOGS)/latency_bad.log \
	  || { echo "latency: no failure for lane 1"; exit 1; }
	@echo "deep lane rejected as expected"

# ----------------------------------------------------------------------------
# Divider count range, by k-induction
# ----------------------------------------------------------------------------

# Only a completed proof passes. The bad task claims that the count stays at
# 32 or below in S_RECIP_RUN, which must not be proved.
PROOF_LOGS := build/checks/proofs

check-solver-count:
	@mkdir -p $(PROOF_LOGS)
	sby -f -d $(PROOF_LOGS)/solver_count_good checks/proofs/solver_count.sby good > $(PROOF_LOGS)/solver_count_good.log 2>&1; \
	  status=$$?; tail -3 $(PROOF_LOGS)/solver_count_good.log; test $$status -eq 0
	@grep -q 'DONE (PASS, rc=0)' $(PROOF_LOGS)/solver_count_good.log || { echo "solver count: proof not completed"; exit 1; }

check-solver-count-bad:
	@mkdir -p $(PROOF_LOGS)
	sby -f -d $(PROOF_LOGS)/solver_count_bad checks/proofs/solver_count.sby bad > $(PROOF_LOGS)/solver_count_bad.log 2>&1; \
	  status=$$?; tail -3 $(PROOF_LOGS)/solver_count_bad.log; \
	  test $$status -ne 0 || { echo "solver count: the false bound was proved"; exit 1; }
	@grep -q 'returned FAIL for induction\|returned FAIL for basecase' $(PROOF_LOGS)/solver_count_bad.log \
	  || { echo "solver count: the false bound did not fail its proof"; exit 1; }
	@echo "false count bound not proved, as expected"
