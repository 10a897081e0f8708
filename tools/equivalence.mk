# ============================================================================
# equivalence.mk  Command lines of the equivalence check
# ============================================================================

EQUIVALENCE_THREADS   ?= $(THREADS)
EQUIVALENCE_BUDGET_S  ?= 3600
EQUIVALENCE_SYNTH_DIR ?= $(FLOW_SYNTH_DIR)
EQUIVALENCE_GUIDE      = $(EQUIVALENCE_SYNTH_DIR)/stages/hints.lec

EQUIVALENCE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBERTY := \
  $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Stages of the synthesis run that wrote the netlist
$(FLOW_SYNTH_DIR)/stages/hints.lec: $(FLOW_SYNTH_DIR)/$(FLOW_TOP).v ;

# ----------------------------------------------------------------------------
# Reference from the RTL: $(call equivalence_reference,FOLDER)
# ----------------------------------------------------------------------------

equivalence_reference = $(SYNTHESIS) ref --top $(TOP) -G ORDER=$(ORDER) \
  $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
  $(addprefix --remove-port ,$(EQUIVALENCE_UNCHECKED_OUTPUTS)) \
  --threads $(EQUIVALENCE_THREADS) --findings $(1)/ref.findings -o $(1)/ref.v $(RTL) \
  > $(1)/reference.log 2>&1

# ----------------------------------------------------------------------------
# Job file: $(call equivalence_job,TEMPLATE,FILE)
# ----------------------------------------------------------------------------

comma := ,
empty :=
space := $(empty) $(empty)
equivalence_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

equivalence_job = { echo "\# generated-by: tools/equivalence.mk from $(1)"; sed \
  -e "s|@TOP@|$(TOP)|" \
  -e "s|@LIBERTY@|$(call equivalence_list,$(foreach lib,$(EQUIVALENCE_LIBERTY),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(call equivalence_list,$(EQUIVALENCE_CLOCKS))|" \
  -e "s|@CONSTANTS@|$(subst =,: ,$(call equivalence_list,$(EQUIVALENCE_CONSTANTS)))|" \
  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
  -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" \
  $(1); } > $(2)

# ----------------------------------------------------------------------------
# Proof: $(call prove_equal,NETLIST,FOLDER,LOG)
# ----------------------------------------------------------------------------

# The proof is a chain of two jobs: the synthesized netlist against the RTL,
# guided by the stages of its own run, then the layout netlist against the
# synthesized one, register by register. A single job from the RTL does not
# finish on the multipliers, because repair rebuilds gates that the stages
# no longer name.
#
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so each job runs in the real FOLDER/STEP with its inputs copied to
# FOLDER/STEP/in. The status is that of the first job that fails (1 with the
# waves in FOLDER/STEP/difference.vcd, 2 no answer), or 4 and 5 where a step
# before the jobs failed.
prove_equal = ( \
  rm -rf $(2) $(3) && mkdir -p $(2)/synthesis/in $(2)/layout/in $(dir $(3)) || exit 5; \
  test -f $(EQUIVALENCE_GUIDE) || { echo "equivalence: no stages in $(EQUIVALENCE_SYNTH_DIR)"; exit 5; }; \
  $(call equivalence_reference,$(2)/synthesis/in) || { tail -20 $(2)/synthesis/in/reference.log; exit 4; }; \
  mv $(2)/synthesis/in/reference.log $(2)/synthesis/in/ref.findings $(2)/synthesis/ || exit 5; \
  $(PYTHON) checks/prepare_netlist.py $(EQUIVALENCE_SYNTH_DIR)/$(TOP).v $(2)/synthesis/in/net.v \
    $(addprefix --drop-output ,$(EQUIVALENCE_UNCHECKED_OUTPUTS)) || exit 5; \
  cp $(2)/synthesis/in/net.v $(2)/layout/in/golden.v || exit 5; \
  $(PYTHON) checks/prepare_netlist.py $(1) $(2)/layout/in/net.v \
    $(addprefix --drop-output ,$(EQUIVALENCE_UNCHECKED_OUTPUTS)) || exit 5; \
  cp -r $(EQUIVALENCE_SYNTH_DIR)/stages $(2)/synthesis/in/stages || exit 5; \
  $(call equivalence_job,tools/equivalence_synthesis.yaml,$(2)/synthesis/job.yaml) || exit 5; \
  $(call equivalence_job,tools/equivalence_layout.yaml,$(2)/layout/job.yaml) || exit 5; \
  for step in layout synthesis; do \
    ( cd "$$(realpath $(2)/$$step)" && $(EQUIVALENCE) --config job.yaml ) > $(2)/$$step/run.log 2>&1; \
    status=$$?; echo "$$step: exit $$status" >> $(3); \
    grep -h "Verdict" $(2)/$$step/eqcheck.log >> $(3) 2>/dev/null || tail -20 $(2)/$$step/run.log >> $(3); \
    test $$status -eq 0 || exit $$status; \
  done )
