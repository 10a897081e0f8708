# ============================================================================
# Makefile  Synthesis, layout stages, checks and CI of taimen_hdc
# ============================================================================

SHELL   := /bin/bash
TOP     := taimen_hdc
ORDER   ?= 4
THREADS ?= 8
VARIANT ?= main
PYTHON  ?= python3

BUILD   := build/flow/$(VARIANT)
SDC     := constraints/taimen_hdc_func.sdc

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_TOP     := $(TOP)
export FLOW_BUILD   := $(BUILD)
export FLOW_SYNTH_DIR := $(BUILD)/synth
export FLOW_RTL     := $(RTL)
export FLOW_SDC     := $(SDC)
export FLOW_ORDER   := $(ORDER)
export FLOW_THREADS := $(THREADS)

include tools/tools.mk
include tools/scan_shift.mk
include tools/random_starts.mk
include tools/coef_copies.mk
include checks/targets.mk
include checks/scan_shift.mk
include checks/equivalence.mk
include checks/random_starts.mk
include checks/coef_copies.mk
include checks/phase_tolerance.mk
include tools/four_state_netlist.mk
include checks/four_state_netlist.mk
include checks/unknown_start.mk

.PHONY: all synth floorplan scan pdn place report image check-floorplan \
        check-floorplan-bad four-state four-state-bad early ci clean-flow FORCE \
        spares scan_stitch cts route eco gds handoff check-clock-tree check-clock-tree-bad \
        check-routed check-routed-bad signoff handoff-readback handoff-readback-bad \
        random-starts random-starts-bad handoff-views hold-margin \
        spare-list spare-list-bad

all: report image check-floorplan

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# The stamp of a stage is rewritten only when the sums of its inputs differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "order $(ORDER) variant $(VARIANT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/common.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(BUILD)/synth/synth.log) || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	@grep -v '^unit,' $(BUILD)/synth/cells_by_unit.csv | sort -t, -k2 -n -r | head -20

synth: $(BUILD)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

# $(call stage,NAME,INPUTS)
define stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$$(call lay_out,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call stage,scan,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stage,pdn,$(BUILD)/scan/$(TOP).odb))
$(eval $(call stage,spares,$(BUILD)/pdn/$(TOP).odb))
$(eval $(call stage,place,$(BUILD)/spares/$(TOP).odb))
$(eval $(call stage,scan_stitch,$(BUILD)/place/$(TOP).odb))
$(eval $(call stage,cts,$(BUILD)/scan_stitch/$(TOP).odb))

# ----------------------------------------------------------------------------
# Routing, the ECO on extracted wires and the final layout
# ----------------------------------------------------------------------------

$(BUILD)/route/inputs.sha: FORCE $(BUILD)/cts/$(TOP).odb
	$(call stamp,$(BUILD)/cts/$(TOP).odb flow/route.tcl $(FLOW_COMMON) $(SDC) constraints/taimen_hdc_shift.sdc)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call lay_out,flow/route.tcl,$(BUILD)/route/route.log) || { tail -40 $(BUILD)/route/route.log; exit 1; }

route: $(BUILD)/route/$(TOP).odb

# The routed database, DEF, netlist and SPEF go to final/, beside the GDS
$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/$(TOP).odb
	$(call stamp,$(BUILD)/route/$(TOP).odb flow/eco.tcl flow/antenna_check.tcl $(FLOW_COMMON) $(SDC) constraints/taimen_hdc_shift.sdc)

$(BUILD)/final/$(TOP).odb: $(BUILD)/eco/inputs.sha
	@mkdir -p $(BUILD)/final
	$(call lay_out,flow/eco.tcl,$(BUILD)/eco/eco.log) || { tail -40 $(BUILD)/eco/eco.log; exit 1; }
	@cat $(BUILD)/eco/summary.txt

$(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).odb

eco: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py $(BUILD)/final/$(TOP).def $@ > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

gds: $(BUILD)/final/$(TOP).gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model in a session of its own, then the stand-alone
# SDC of each mode, written from the project's on the final layout
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
READBACK        := $(BUILD)/handoff_readback
READBACK_RUNS   := library $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode):,$(HANDOFF_CORNERS)))

handoff: handoff-views

handoff-views: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call lay_out,flow/handoff.tcl,$(HANDOFF)/handoff_$$corner.log) \
	    || { tail -20 $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_SDC=constraints/$(TOP)_$$mode.sdc $(call lay_out,flow/handoff_sdc.tcl,$(HANDOFF)/handoff_sdc_$$mode.log) \
	    || { grep '^handoff sdc' $(HANDOFF)/handoff_sdc_$$mode.log | head -30; tail -5 $(HANDOFF)/handoff_sdc_$$mode.log; exit 1; }; \
	  grep '^handoff sdc' $(HANDOFF)/handoff_sdc_$$mode.log | tail -1; \
	done
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def $(HANDOFF)/
# One SPEF serves every corner. The kit's extraction rules hold a single
# nominal model and the extraction takes no corner, so no corner's own file
# can be made. Sign-off scales that capacitance by 1.12 for max RC and by
# 0.88 for min RC.
	cp $(BUILD)/final/$(TOP).spef $(HANDOFF)/
	$(call spare_list,$(HANDOFF)/$(TOP)_spares.csv)
	$(read_back)
	@ls -l $(HANDOFF)

# Spare list of the final layout, with the distance from every register to
# its nearest cluster held to the specification's figures
SPARE_DISTANCE         := 190
SPARE_CHANNEL_DISTANCE := 500

define spare_list
$(PYTHON) flow/spare_list.py $(BUILD)/final/$(TOP).def $(1) --source "$(BUILD)/final/$(TOP).def" \
  --max-distance $(SPARE_DISTANCE) --channel-distance $(SPARE_CHANNEL_DISTANCE)
endef

spare-list: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(HANDOFF)
	$(call spare_list,$(HANDOFF)/$(TOP)_spares.csv)

# A layout whose cluster lacks its cal flip-flop, one with a net named like a
# cell, and registers held to 100 um
SPARE_BAD := $(HANDOFF)/spares_bad

spare-list-bad: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(SPARE_BAD)
	sed 's/spare_r3c07_flop_cal /spare_r3c07_held /' $(BUILD)/final/$(TOP).def > $(SPARE_BAD)/missing_flop.def
	$(PYTHON) flow/spare_list.py $(SPARE_BAD)/missing_flop.def $(SPARE_BAD)/missing_flop.csv \
	  > $(SPARE_BAD)/missing_flop.log 2>&1; status=$$?; cat $(SPARE_BAD)/missing_flop.log; \
	  test $$status -ne 0 && grep -q 'cluster r3c07 has no flip-flop of cal' $(SPARE_BAD)/missing_flop.log \
	  || { echo "spare list: the cluster without its cal flip-flop was not refused"; exit 1; }
	sed 's/^    - spare_r3c07_low_0 /    - spare_r3c07_tie_0 /' $(BUILD)/final/$(TOP).def > $(SPARE_BAD)/clash.def
	$(PYTHON) flow/spare_list.py $(SPARE_BAD)/clash.def $(SPARE_BAD)/clash.csv \
	  > $(SPARE_BAD)/clash.log 2>&1; status=$$?; cat $(SPARE_BAD)/clash.log; \
	  test $$status -ne 0 && grep -q '1 nets have the name of a cell' $(SPARE_BAD)/clash.log \
	  || { echo "spare list: a net named like a cell was not refused"; exit 1; }
	$(PYTHON) flow/spare_list.py $(BUILD)/final/$(TOP).def $(SPARE_BAD)/near.csv --max-distance 100 \
	  > $(SPARE_BAD)/near.log 2>&1; status=$$?; cat $(SPARE_BAD)/near.log; \
	  test $$status -eq 1 && grep -q '^FAIL registers in the south band' $(SPARE_BAD)/near.log \
	  || { echo "spare list: registers beyond 100 um were not refused"; exit 1; }

# Read-back: the LEF and the three models into a test top, then the netlist,
# SPEF and stand-alone SDC in the timer at each corner and mode
define read_back
@mkdir -p $(READBACK)
status=0; \
for run in $(READBACK_RUNS); do \
  log=$(READBACK)/$${run/:/_}.log; \
  READBACK_RUN=$$run $(call lay_out,checks/handoff_readback.tcl,$$log) || status=1; \
  sed -n '/^FAIL/p;/^ERROR/p;/^note/p;/^func /p;/^shift /p;/^clock to/p;/^Hand-off read-back/p' $$log; \
done; \
test $$status -eq 0
endef

handoff-readback:
	$(read_back)

# A planted SDC that names a port the block lacks and leaves cor_valid
# without an output delay, the project's SDC, which sources the sign-off
# helper, the slow model planted as the fast one, an SDC that stops reg_clk
# at its root mux, whose registers then have no clock beside the spare
# flip-flops' tied pins, and a folder without views must each be refused
READBACK_BAD := $(READBACK)/bad

handoff-readback-bad:
	@mkdir -p $(READBACK_BAD)
	grep -v 'set_output_delay.*{cor_valid}' $(HANDOFF)/$(TOP)_func.sdc | cat - checks/tests/unmatched.sdc > $(READBACK_BAD)/$(TOP)_func.sdc
	READBACK_RUN=func:slow READBACK_SDC=$(READBACK_BAD)/$(TOP)_func.sdc \
	  $(call lay_out,checks/handoff_readback.tcl,$(READBACK_BAD)/planted_sdc.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(READBACK_BAD)/planted_sdc.log | cut -c1-160; \
	  test $$status -eq 1 || { echo "read-back: expected exit 1 on the planted SDC, got $$status"; exit 1; }
	@for fault in "constraint: .*adc_valid" "endpoints: .*cor_valid"; do \
	  grep -q "^FAIL $$fault" $(READBACK_BAD)/planted_sdc.log \
	    || { echo "read-back: fault '$$fault' was not reported"; exit 1; }; \
	done
	READBACK_RUN=func:slow READBACK_SDC=$(SDC) \
	  $(call lay_out,checks/handoff_readback.tcl,$(READBACK_BAD)/project_sdc.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(READBACK_BAD)/project_sdc.log | cut -c1-160; \
	  test $$status -eq 1 || { echo "read-back: expected exit 1 on the project SDC, got $$status"; exit 1; }
	@grep -q '^FAIL constraint: .*does not stand alone' $(READBACK_BAD)/project_sdc.log \
	  || { echo "read-back: the sourced helper was not reported"; exit 1; }
	@mkdir -p $(READBACK_BAD)/views
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_slow_*.lib $(HANDOFF)/$(TOP)_typ_*.lib $(READBACK_BAD)/views/
	slow=$$(basename $(HANDOFF)/$(TOP)_slow_*.lib .lib); fast=$$(basename $(HANDOFF)/$(TOP)_fast_*.lib .lib); \
	  sed "s/^library ($$slow)/library ($$fast)/" $(HANDOFF)/$$slow.lib > $(READBACK_BAD)/views/$$fast.lib
	READBACK_RUN=library READBACK_VIEWS=$(READBACK_BAD)/views \
	  $(call lay_out,checks/handoff_readback.tcl,$(READBACK_BAD)/slow_as_fast.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(READBACK_BAD)/slow_as_fast.log | cut -c1-160; \
	  test $$status -eq 1 || { echo "read-back: expected exit 1 on the planted model, got $$status"; exit 1; }
	@grep -q '^FAIL model: clock to cor_valid' $(READBACK_BAD)/slow_as_fast.log \
	  || { echo "read-back: the slow delays in the fast model were not reported"; exit 1; }
	{ cat $(HANDOFF)/$(TOP)_func.sdc; echo 'set_disable_timing [get_cells u_clk_rst.u_reg_clock_mux.u_cell]'; } \
	  > $(READBACK_BAD)/unclocked.sdc
	READBACK_RUN=func:slow READBACK_SDC=$(READBACK_BAD)/unclocked.sdc \
	  $(call lay_out,checks/handoff_readback.tcl,$(READBACK_BAD)/unclocked.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(READBACK_BAD)/unclocked.log | cut -c1-160; \
	  test $$status -eq 1 || { echo "read-back: expected exit 1 on the unclocked registers, got $$status"; exit 1; }
	@grep -q '^FAIL setup: .*unclocked register/latch pin' $(READBACK_BAD)/unclocked.log \
	  || { echo "read-back: registers without their clock were not reported"; exit 1; }
	READBACK_RUN=library READBACK_VIEWS=$(READBACK_BAD) \
	  $(call lay_out,checks/handoff_readback.tcl,$(READBACK_BAD)/no_views.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(READBACK_BAD)/no_views.log | cut -c1-160; \
	  test $$status -eq 2 || { echo "read-back: expected exit 2 without views, got $$status"; exit 1; }
	@echo "bad hand-off views rejected as expected"

# ----------------------------------------------------------------------------
# Routed layout check
# ----------------------------------------------------------------------------

# Unconstrained endpoints, queries that match nothing, illegal macros,
# loose supplies, unrouted nets, router DRC and unlisted negative slack
ROUTED_CHECK_LOG := $(BUILD)/final/check_routed_layout.log

check-routed: $(BUILD)/final/$(TOP).odb
	CHECK_SPEF=$(BUILD)/final/$(TOP).spef $(call lay_out,checks/routed_layout.tcl,$(ROUTED_CHECK_LOG)); \
	  status=$$?; sed -n '/^FAIL/p;/^ERROR/p;/^scene/,$$p' $(ROUTED_CHECK_LOG); test $$status -eq 0

# The clock-tree stage is placed but not routed, and a further SDC names a
# port that the block does not have
check-routed-bad: $(BUILD)/cts/$(TOP).odb
	CHECK_STAGE=cts CHECK_EXTRA_SDC=checks/tests/unmatched.sdc $(call lay_out,checks/routed_layout.tcl,$(BUILD)/cts/check_routed_layout_bad.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(BUILD)/cts/check_routed_layout_bad.log | head -8; \
	  test $$status -eq 1 || { echo "routed layout: expected exit 1, got $$status"; exit 1; }
	@for fault in "wiring: .* has no wire" "constraint: matches nothing"; do \
	  grep -q "^FAIL $$fault" $(BUILD)/cts/check_routed_layout_bad.log \
	    || { echo "routed layout: fault '$$fault' was not reported"; exit 1; }; \
	done
	@echo "unrouted layout rejected as expected"

# ----------------------------------------------------------------------------
# Clock tree check, each corner in a session of its own
# ----------------------------------------------------------------------------

# The calibration tree's insertion delay counts from the cal_clk pin on the
# west edge, like every other tree's from its own pin
check-clock-tree: $(BUILD)/final/$(TOP).odb
	status=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; log=$(BUILD)/final/check_clock_tree_$${mode}_$$corner.log; \
	  CHECK_DEF=$(BUILD)/final/$(TOP).def CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode $(call lay_out,checks/clock_tree.tcl,$$log) || status=1; \
	  sed -n '/^FAIL/p;/^ERROR/p;/^Clock trees/,$$p' $$log; \
	done; \
	test $$status -eq 0

# The stitched placement, which has no tree yet, must fail
check-clock-tree-bad: $(BUILD)/scan_stitch/$(TOP).odb
	CHECK_DEF=$(BUILD)/scan_stitch/$(TOP).def CHECK_CORNER=slow \
	  $(call lay_out,checks/clock_tree.tcl,$(BUILD)/scan_stitch/check_clock_tree_bad.log); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(BUILD)/scan_stitch/check_clock_tree_bad.log; \
	  test $$status -eq 1 || { echo "clock tree: expected exit 1, got $$status"; exit 1; }
	@grep -q "^FAIL insertion" $(BUILD)/scan_stitch/check_clock_tree_bad.log || { echo "clock tree: no insertion failure"; exit 1; }
	@echo "untreed placement rejected as expected"

# Timing, band use and global-route congestion of the placement
$(BUILD)/report/inputs.sha: FORCE $(BUILD)/place/$(TOP).odb
	$(call stamp,$(BUILD)/place/$(TOP).odb flow/report.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/report/done: $(BUILD)/report/inputs.sha
	$(call lay_out,flow/report.tcl,$(BUILD)/report/report.log) || { tail -40 $(BUILD)/report/report.log; exit 1; }
	@cat $(BUILD)/report/summary.txt
	@touch $@

report: $(BUILD)/report/done

# ----------------------------------------------------------------------------
# Pictures, drawn by OpenROAD from the DEF
# ----------------------------------------------------------------------------

$(BUILD)/image/inputs.sha: FORCE $(BUILD)/report/done
	$(call stamp,$(BUILD)/pdn/$(TOP).def $(BUILD)/place/$(TOP).def $(BUILD)/report/route.guide \
	  flow/image.tcl flow/congestion_map.py flow/settings.tcl)

$(BUILD)/image/done: $(BUILD)/image/inputs.sha
	for stage in pdn place; do \
	  IMAGE_STAGE=$$stage QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl \
	    > $(BUILD)/image/$$stage.log 2>&1 || { tail -20 $(BUILD)/image/$$stage.log; exit 1; }; \
	done
	python3 flow/congestion_map.py $(BUILD)/report/route.guide flow/settings.tcl \
	  $(BUILD)/image/congestion.png $(BUILD)/report/congestion.csv
	@touch $@

image: $(BUILD)/image/done

# ----------------------------------------------------------------------------
# Hold margin of the ECO
# ----------------------------------------------------------------------------

# Flow against sign-off hold slack at the worst sign-off endpoints, on the
# final layout in HOLD_FLOW and the sign-off output in HOLD_SIGNOFF
HOLD_FLOW    ?= $(BUILD)
HOLD_SIGNOFF ?= build/signoff/taimen_hdc
HOLD_OUT     := build/hold_margin

hold-margin:
	@mkdir -p $(HOLD_OUT)
	FLOW_BUILD=$(HOLD_FLOW) HOLD_MARGIN_OUT=$(HOLD_OUT)/flow_hold.tsv \
	  $(call lay_out,runs/hold_margin.tcl,$(HOLD_OUT)/hold_margin.log) || { tail -20 $(HOLD_OUT)/hold_margin.log; exit 1; }
	$(PYTHON) runs/hold_margin.py $(HOLD_SIGNOFF) $(HOLD_OUT)/flow_hold.tsv runs/hold_margin.csv \
	  > $(HOLD_OUT)/summary.txt && cat $(HOLD_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/place/$(TOP).odb
	CHECK_DEF=$(BUILD)/place/$(TOP).def $(call lay_out,checks/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log); \
	  status=$$?; cat $(BUILD)/place/check_floorplan.log; test $$status -eq 0

# The committed bad floorplan must fail, and for the planted faults
check-floorplan-bad:
	@mkdir -p build/flow
	CHECK_DEF=checks/tests/bad_floorplan.def $(call lay_out,checks/check_floorplan.tcl,build/flow/check_floorplan_bad.log); \
	  status=$$?; cat build/flow/check_floorplan_bad.log; \
	  test $$status -eq 1 || { echo "bad floorplan: expected exit 1, got $$status"; exit 1; }
	@for fault in orientation halo "south order" "west edge" region "scan flop" spare; do \
	  grep -q "FAIL.*$$fault" build/flow/check_floorplan_bad.log \
	    || { echo "bad floorplan: fault '$$fault' was not reported"; exit 1; }; \
	done
	@echo "bad floorplan rejected as expected"

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------

# No control output may be unknown once the resets have acted
four-state:
	( $(call four_state,build/four_state/clean) ) > build/four_state_clean.log 2>&1; \
	  status=$$?; tail -5 build/four_state_clean.log; test $$status -eq 0

# A floating register reset must fail the check
four-state-bad:
	( $(call four_state,build/four_state/bad,+undriven=reg_rst_n) ) > build/four_state_bad.log 2>&1; \
	  status=$$?; tail -3 build/four_state_bad.log; \
	  test $$status -ne 0 || { echo "four-state: a floating reset passed"; exit 1; }
	@grep -q "XCHECK FAIL" build/four_state_bad.log || { echo "four-state: no failure line"; exit 1; }
	@echo "floating reset rejected as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The stitched placement, since the func constraints on scan_in and scan_out
# match no path before the chains exist
early: $(BUILD)/scan_stitch/$(TOP).odb
	signoff run signoff/taimen_hdc.toml -D flow=$(VARIANT) --early $(BUILD)/scan_stitch/$(TOP).def --out build/signoff/early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The flow runs at full size through detailed routing and the ECO. The
# starting utilization, the chains and the equivalence with the RTL are
# then checked on what it built.
ci:
	signoff run signoff/taimen_hdc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -t .
	for test in tests/unit/*/run.sh; do bash $$test || exit 1; done
	$(MAKE) check-floorplan-bad check-utilization-bad check-reset-release-bad check-latency-bad
	$(MAKE) four-state four-state-bad
	$(MAKE) random-starts random-starts-bad
	$(MAKE) coef-copies coef-copies-bad
	$(MAKE) accumulator-start accumulator-start-bad
	$(MAKE) check-solver-count check-solver-count-bad
	$(MAKE) report image check-floorplan
	$(MAKE) early
	$(MAKE) eco check-routed check-clock-tree check-utilization spare-list spare-list-bad
	$(MAKE) check-scan-chains check-scan-chains-bad
	$(MAKE) equivalence equivalence-bad
	$(MAKE) four-state-netlist four-state-netlist-bad

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout to GDS and the hand-off views, through the sign-off
# command and every own check. Each runs even when one before it failed.
OWN_CHECKS := check-routed check-floorplan check-clock-tree \
              check-utilization check-reset-release check-latency scan-shift \
              four-state equivalence \
              random-starts accumulator-start check-solver-count phase-tolerance \
              four-state-netlist coef-copies handoff

signoff: $(BUILD)/final/$(TOP).gds
	failed=""; \
	signoff run signoff/taimen_hdc.toml --out build/signoff/taimen_hdc || failed="sign-off"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi; \
	echo "sign-off command and own checks passed"

clean-flow:
	rm -rf $(BUILD)

# Metal-only trial on the spare cells
include eco/spare_trial.mk
