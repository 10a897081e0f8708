# ============================================================================
# four_state_netlist.mk  Simulator command line of the netlist bench runs
# ============================================================================

FOUR_STATE_NETLIST_THREADS ?= 1
FOUR_STATE_NETLIST_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# One run: $(call four_state_netlist,FOLDER,NETLIST,BENCH,PLUSARGS)
# ----------------------------------------------------------------------------

# Needs FOUR_STATE_MODELS from tools.mk. The simulator refuses paths through
# a symbolic link and build/ is one, so the netlist and the bench are resolved
# with realpath and the run starts in the physical folder.
four_state_netlist = mkdir -p $(1) \
  && bench=$$(realpath -e $(3)) \
  && netlist=$$(realpath -e $(2)) \
  && cd -P $(1) \
  && timeout $(FOUR_STATE_NETLIST_TIMEOUT) $(SIMULATOR) sim -nospecify --top taimen_hdc_tb \
     --threads $(FOUR_STATE_NETLIST_THREADS) --build-threads $(FOUR_STATE_NETLIST_THREADS) \
     $$bench $$netlist $(FOUR_STATE_MODELS) $(4)
