# ============================================================================
# spare_trial.mk  Metal-only trial on the spare cells
# ============================================================================

SPARE_TRIAL       := build/spare_trial
SPARE_TRIAL_START := build/flow/main/final
SPARE_TRIAL_FINAL := $(SPARE_TRIAL)/final

.PHONY: spare-trial spare-trial-signoff

# The start is the routed layout with spares, copied in whole. It is not a
# prerequisite: as one, make would rebuild the main flow from synthesis.
$(SPARE_TRIAL)/layout/inputs.sha: FORCE
	@for file in $(TOP).odb $(TOP).spef $(TOP).def; do \
	  test -s $(SPARE_TRIAL_START)/$$file || { echo "spare trial: no $(SPARE_TRIAL_START)/$$file"; exit 1; }; \
	done
	$(call stamp,$(SPARE_TRIAL_START)/$(TOP).odb $(SPARE_TRIAL_START)/$(TOP).spef flow/spare_trial.tcl \
	  $(FLOW_COMMON) $(SDC) constraints/taimen_hdc_shift.sdc)

$(SPARE_TRIAL_FINAL)/$(TOP).odb: export FLOW_BUILD := $(SPARE_TRIAL)
$(SPARE_TRIAL_FINAL)/$(TOP).odb: export SPARE_TRIAL_START := $(SPARE_TRIAL_START)
$(SPARE_TRIAL_FINAL)/$(TOP).odb: $(SPARE_TRIAL)/layout/inputs.sha
	@mkdir -p $(SPARE_TRIAL_FINAL) $(SPARE_TRIAL)/layout
	$(call lay_out,flow/spare_trial.tcl,$(SPARE_TRIAL)/layout/spare_trial.log) \
	  || { tail -40 $(SPARE_TRIAL)/layout/spare_trial.log; exit 1; }
	@grep '^spare trial:' $(SPARE_TRIAL)/layout/spare_trial.log
	@cat $(SPARE_TRIAL)/layout/routing.txt $(SPARE_TRIAL)/layout/summary_before.txt $(SPARE_TRIAL)/layout/summary.txt

$(SPARE_TRIAL_FINAL)/$(TOP).gds: $(SPARE_TRIAL_FINAL)/$(TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py $(SPARE_TRIAL_FINAL)/$(TOP).def $@ > $(SPARE_TRIAL_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_TRIAL_FINAL)/gds.log; exit 1; }

spare-trial: $(SPARE_TRIAL_FINAL)/$(TOP).gds

# Frozen items against the start, and the router's rules and antennas on
# the changed wires
spare-trial-signoff: $(SPARE_TRIAL_FINAL)/$(TOP).gds
	signoff run signoff/taimen_hdc_spare_trial.toml -j $(THREADS) --only frozen,routing,antenna \
	  --out build/signoff_spare_trial
