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
