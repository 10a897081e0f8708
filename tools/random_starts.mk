# ============================================================================
# random_starts.mk  Simulator command lines of the random-start runs
# ============================================================================

RANDOM_START_SIMULATOR ?= $(SIMULATOR) verilate
RANDOM_START_JOBS      ?= 4

# Initial edges are taken so that an asynchronous reset that is already low
# in the random start still clears the flip-flops behind a closed clock gate,
# as the cell models and the four-state simulator do.
RANDOM_START_EDGES := --x-initial-edge

# ----------------------------------------------------------------------------
# Bench build: $(call random_start_build,FOLDER,OPTIONS)
# ----------------------------------------------------------------------------

# Needs FOUR_STATE_MODELS from tools.mk
random_start_build = $(RANDOM_START_SIMULATOR) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique $(2) \
  -j $(RANDOM_START_JOBS) --Mdir $(1) --top-module taimen_hdc_tb -o bench \
  $(FOUR_STATE_MODELS) $(RTL) tb/taimen_hdc_tb.sv

# ----------------------------------------------------------------------------
# One run: $(call random_start_run,BENCH,SEED,PLUSARGS)
# ----------------------------------------------------------------------------

# Every register and memory starts from values drawn with SEED
random_start_run = $(1) +verilator+seed+$(2) +verilator+rand+reset+2 $(3)
