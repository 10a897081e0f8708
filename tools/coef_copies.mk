# ============================================================================
# coef_copies.mk  Simulator command line of the coefficient-copy top
# ============================================================================

COEF_COPIES_SIMULATOR ?= $(SIMULATOR) verilate
COEF_COPIES_JOBS      ?= 4

# $(call coef_copies_build,FOLDER), needs FOUR_STATE_MODELS from tools.mk
coef_copies_build = $(COEF_COPIES_SIMULATOR) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(COEF_COPIES_JOBS) --Mdir $(1) \
  --top-module taimen_hdc_coef_tb -o bench \
  $(FOUR_STATE_MODELS) $(RTL) tb/taimen_hdc_tb.sv tb/taimen_hdc_coef_tb.sv
