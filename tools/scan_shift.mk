# ============================================================================
# scan_shift.mk  Simulator command line of the scan shift check
# ============================================================================

# ----------------------------------------------------------------------------
# Scan shift: $(call scan_shift_sim,FOLDER,NETLIST,CHAIN_TABLE)
# ----------------------------------------------------------------------------

# Needs FOUR_STATE_MODELS from tools.mk. The simulator refuses paths through
# a symbolic link and build/ is one, so every input is resolved with realpath
# and the run starts in the physical folder.
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_TIMEOUT ?= 900

scan_shift_sim = mkdir -p $(1) \
  && bench=$$(realpath tb/taimen_hdc_scan_tb.sv) \
  && netlist=$$(realpath $(2)) \
  && table=$$(realpath $(3)) \
  && cd -P $(1) \
  && timeout $(SCAN_SHIFT_TIMEOUT) $(SIMULATOR) sim -nospecify --top taimen_hdc_scan_tb \
     --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) \
     $$bench $$netlist $(FOUR_STATE_MODELS) +chains=$$table
