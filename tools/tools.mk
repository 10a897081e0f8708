# ============================================================================
# tools.mk  Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,LOG)
# ----------------------------------------------------------------------------

# The helper of the sign-off SDC is read from its own folder
synthesize = $(SYNTHESIS) --run-record $(dir $(1))run.json tools/synth.tcl > $(1) 2>&1

# ----------------------------------------------------------------------------
# Layout: $(call lay_out,SCRIPT,LOG)
# ----------------------------------------------------------------------------

lay_out = $(LAYOUT) -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Versions, as the tools print them
# ----------------------------------------------------------------------------

tool-versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

.PHONY: tool-versions

# ----------------------------------------------------------------------------
# Four-state check: $(call four_state,FOLDER,PLUSARGS)
# ----------------------------------------------------------------------------

# The simulator refuses paths through a symbolic link, so every source is
# given by its absolute path and the run starts in its own folder
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS := \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

four_state = mkdir -p $(1) && cd $(1) && $(SIMULATOR) sim -nospecify --top taimen_hdc_xcheck_tb \
  $(CURDIR)/tb/taimen_hdc_xcheck_tb.sv $(addprefix $(CURDIR)/,$(RTL)) $(FOUR_STATE_MODELS) $(2)
