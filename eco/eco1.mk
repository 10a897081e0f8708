# ============================================================================
# eco1.mk  ECO 1, reset of the solver accumulator's sign
# ============================================================================

# Release 1.0 stays as it is built by the main flow. The ECO patches a copy of
# the RTL and benches, synthesizes that copy for the equivalence proof, and
# changes the routed 1.0 database by script.
ECO1        := build/eco1
ECO1_PATCH  := eco/eco1_accumulator_sign.patch
ECO1_SRC    := $(ECO1)/src
ECO1_RTL    := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_BENCH  := $(ECO1_SRC)/tb/taimen_hdc_tb.sv
ECO1_START  := build/flow/main/final
ECO1_FINAL  := $(ECO1)/final
ECO1_BENCHES := $(wildcard tb/*.sv)

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-equivalence eco1-signoff \
        eco1-checks eco1-equivalence-bad eco1-image

# ----------------------------------------------------------------------------
# Patched copy of the RTL and benches
# ----------------------------------------------------------------------------

$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(ECO1_BENCHES) $(ECO1_PATCH) design.json eco/eco1.mk)

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp $(RTL) $(ECO1_SRC)/rtl/
	cp $(ECO1_BENCHES) $(ECO1_SRC)/tb/
	patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO1_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO1_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, sys.stdout, indent=2)' > $(ECO1)/design.json
	@touch $@

eco1-source: $(ECO1_SRC)/patched

# The checks of the ECO layout run the main targets again in a make of their
# own with BUILD at the ECO's folder, so the synthesis and layout rules stay out of that one
ifneq ($(BUILD),$(ECO1))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence proof
# ----------------------------------------------------------------------------

$(ECO1)/synth/inputs.sha: FORCE $(ECO1_SRC)/patched
	$(call stamp,$(ECO1_RTL) $(SDC) tools/synth.tcl)

$(ECO1)/synth/$(TOP).v: export FLOW_RTL := $(ECO1_RTL)
$(ECO1)/synth/$(TOP).v: export FLOW_SYNTH_DIR := $(ECO1)/synth
$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha
	$(call synthesize,$(ECO1)/synth/synth.log) || { tail -40 $(ECO1)/synth/synth.log; exit 1; }

eco1-synth: $(ECO1)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# The change on the routed 1.0 database
# ----------------------------------------------------------------------------

$(ECO1)/layout/inputs.sha: FORCE $(ECO1_START)/$(TOP).odb
	$(call stamp,$(ECO1_START)/$(TOP).odb $(ECO1_START)/$(TOP).spef flow/eco1.tcl $(FLOW_COMMON) \
	  $(SDC) constraints/taimen_hdc_shift.sdc)

$(ECO1_FINAL)/$(TOP).odb: export FLOW_BUILD := $(ECO1)
$(ECO1_FINAL)/$(TOP).odb: export ECO_START := $(ECO1_START)
$(ECO1_FINAL)/$(TOP).odb: $(ECO1)/layout/inputs.sha
	@mkdir -p $(ECO1_FINAL) $(ECO1)/layout
	$(call lay_out,flow/eco1.tcl,$(ECO1)/layout/eco1.log) || { tail -40 $(ECO1)/layout/eco1.log; exit 1; }
	@cat $(ECO1)/layout/summary.txt

$(ECO1_FINAL)/$(TOP).v: $(ECO1_FINAL)/$(TOP).odb

eco1: $(ECO1_FINAL)/$(TOP).odb

$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/$(TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py $(ECO1_FINAL)/$(TOP).def $@ > $(ECO1_FINAL)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL)/gds.log; exit 1; }

eco1-gds: $(ECO1_FINAL)/$(TOP).gds

endif

# ----------------------------------------------------------------------------
# Proof and checks of the ECO layout
# ----------------------------------------------------------------------------

# The main targets run on the ECO's folder, where the router's report of the
# ECO stage lies in layout/
ECO1_CHECK = $(MAKE) BUILD=$(ECO1) CHECK_DRC=layout -o $(ECO1_FINAL)/$(TOP).odb -o $(ECO1_FINAL)/$(TOP).v

# The routed ECO netlist against the patched RTL, through its own synthesis

eco1-equivalence: $(ECO1_FINAL)/$(TOP).odb $(ECO1)/synth/$(TOP).v
	$(ECO1_CHECK) equivalence RTL="$(ECO1_RTL)" EQUIVALENCE_SYNTH_DIR=$(ECO1)/synth

# The project's own checks of the routed layout, as for release 1.0
ECO1_OWN_CHECKS := check-routed check-clock-tree check-reset-release check-latency scan-shift

eco1-checks: $(ECO1_FINAL)/$(TOP).odb
	failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(ECO1_CHECK) $$check SCAN_SHIFT=$(ECO1)/scan_shift || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "ECO 1 checks failed:$$failed"; exit 1; }

# The routed 1.0 netlist, whose accumulator sign has no reset, must not be
# proved equal to the patched RTL. The prover either shows the difference
# with waves (exit 1) or finds no register of the 1.0 netlist with the sign
# register's reset to pair it with (exit 2, naming that register).
eco1-equivalence-bad: $(ECO1)/synth/$(TOP).v
	@mkdir -p $(ECO1)
	( $(ECO1_CHECK) equivalence RTL="$(ECO1_RTL)" EQUIVALENCE_SYNTH_DIR=$(ECO1)/synth \
	    NETLIST=$(ECO1_START)/$(TOP).v EQUIVALENCE_WORK=$(ECO1)/equivalence_bad ) > $(ECO1)/equivalence_bad.log 2>&1; \
	  status=$$?; tail -4 $(ECO1)/equivalence_bad/good.log; \
	  test $$status -ne 0 || { echo "ECO 1 equivalence: the 1.0 netlist was proved equal to the patched RTL"; exit 1; }
	@if grep -q '^layout: exit 1' $(ECO1)/equivalence_bad/good.log; then \
	  test -s $(ECO1)/equivalence_bad/good/layout/difference.vcd || { echo "ECO 1 equivalence: no waves of the difference"; exit 1; }; \
	elif grep -q '^layout: exit 2' $(ECO1)/equivalence_bad/good.log; then \
	  grep -q 'unmatched-registers u_solver.accumulator_sign.*clear or preset differs' $(ECO1)/equivalence_bad/good.log \
	    || { echo "ECO 1 equivalence: no answer, and not on the sign register's reset"; exit 1; }; \
	else \
	  echo "ECO 1 equivalence: the layout proof did not fail on the 1.0 netlist"; exit 1; \
	fi
	@echo "1.0 netlist told apart from the patched RTL as expected"

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

$(ECO1)/image/eco1_change.png: $(ECO1_FINAL)/$(TOP).odb flow/eco1_image.tcl
	@mkdir -p $(ECO1)/image
	FLOW_BUILD=$(ECO1) QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_init -gui flow/eco1_image.tcl \
	  > $(ECO1)/image/image.log 2>&1 || { tail -20 $(ECO1)/image/image.log; exit 1; }
	@test -s $@ || { echo "ECO 1 picture: not written"; exit 1; }

eco1-image: $(ECO1)/image/eco1_change.png

# ----------------------------------------------------------------------------
# Sign-off of ECO 1
# ----------------------------------------------------------------------------

# The sign-off command (ECO1_SIGNOFF_FLAGS=--release for the release bars),
# then every own check of the ECO layout and the hand-off views built from it. Each runs even when one
# before it failed.
ECO1_SIGNOFF_FLAGS ?=
ECO1_OWN := eco1-checks eco1-equivalence eco1-equivalence-bad four-state-netlist \
            four-state-netlist-bad eco1-image

eco1-signoff: handoff eco1-synth
	failed=""; \
	signoff run signoff/taimen_hdc_eco1.toml $(ECO1_SIGNOFF_FLAGS) --out build/signoff/taimen_hdc_eco1 \
	  || failed="sign-off"; \
	for check in $(ECO1_OWN); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in phase-tolerance handoff-readback-bad; do \
	  $(ECO1_CHECK) $$check PHASE=$(ECO1)/phase || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO 1 not signed off: $$failed"; exit 1; fi; \
	echo "ECO 1 sign-off command and own checks passed"
