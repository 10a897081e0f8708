# ============================================================================
# phase_tolerance.mk  Phase tolerance of reg_clk against cal_clk
# ============================================================================

.PHONY: phase-tolerance phase-tolerance-bad

PHASE         := build/phase
PHASE_BAD     := $(PHASE)/bad
PHASE_DEF     ?= $(BUILD)/final/$(TOP).def
PHASE_SPEF    ?= $(BUILD)/final/$(TOP).spef
PHASE_THREADS ?= 2

# $(call phase_corner,CORNER,FOLDER,EXTRA_SDC)
phase_corner = PHASE_CORNER=$(1) PHASE_OUT=$(2) PHASE_DEF=$(PHASE_DEF) PHASE_SPEF=$(PHASE_SPEF) \
  PHASE_EXTRA_SDC=$(3) FLOW_THREADS=$(PHASE_THREADS) \
  $(call lay_out,checks/phase_tolerance.tcl,$(2)/phase_$(1).log)

# ----------------------------------------------------------------------------
# Both corners, side by side
# ----------------------------------------------------------------------------

# The layout is not a prerequisite, so that the check never starts the flow.
# Two sessions of PHASE_THREADS each run at once.
phase-tolerance:
	@mkdir -p $(PHASE)
	@rm -f $(PHASE)/phase_slow.txt $(PHASE)/phase_fast.txt $(PHASE)/phase_tolerance.txt
	$(call phase_corner,slow,$(PHASE)) & slow=$$!; \
	  $(call phase_corner,fast,$(PHASE)) & fast=$$!; \
	  status=0; wait $$slow || status=1; wait $$fast || status=1; \
	  grep -h -E '^(\[ERROR|ERROR|FAIL|design|ports|slack|phase|binding|confirm) ' \
	    $(PHASE)/phase_slow.log $(PHASE)/phase_fast.log; \
	  test $$status -eq 0 || { echo "phase tolerance: a corner failed or could not run"; exit 1; }
	@{ echo "Phase tolerance of reg_clk against cal_clk, mode func"; \
	   echo "DEF  $(PHASE_DEF)"; \
	   echo "SPEF $(PHASE_SPEF)"; \
	   echo; \
	   printf '%-6s %-6s %8s   %-6s %-8s %-8s %-6s %s\n' corner side "limit ns" check launch capture "-5 ps" "+5 ps"; \
	   cat $(PHASE)/phase_slow.txt $(PHASE)/phase_fast.txt; \
	   cat $(PHASE)/phase_slow.txt $(PHASE)/phase_fast.txt | awk ' \
	     !($$2 in limit) || $$3 < limit[$$2] { limit[$$2] = $$3; corner[$$2] = $$1 } \
	     END { if (!("late" in limit) || !("early" in limit)) exit 1; \
	           printf "\nphase both late %.3f ns (%s)\nphase both early %.3f ns (%s)\n", \
	             limit["late"], corner["late"], limit["early"], corner["early"] }'; \
	 } > $(PHASE)/phase_tolerance.txt || { echo "phase tolerance: no table from the corners"; exit 1; }
	@cat $(PHASE)/phase_tolerance.txt

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# A further SDC cuts every path between the two clocks, so no inter-clock
# path is left to measure
phase-tolerance-bad:
	@mkdir -p $(PHASE_BAD)
	@printf '%s\n' 'set_false_path -from [get_clocks cal_clk] -to [get_clocks reg_clk]' \
	  'set_false_path -from [get_clocks reg_clk] -to [get_clocks cal_clk]' > $(PHASE_BAD)/cut.sdc
	$(call phase_corner,slow,$(PHASE_BAD),$(PHASE_BAD)/cut.sdc); \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(PHASE_BAD)/phase_slow.log; \
	  test $$status -eq 1 || { echo "phase tolerance: expected exit 1 on the cut paths, got $$status"; exit 1; }
	@for direction in "cal_clk to reg_clk" "reg_clk to cal_clk"; do \
	  grep -q "^FAIL paths: no $$direction setup path" $(PHASE_BAD)/phase_slow.log \
	    || { echo "phase tolerance: no failure for $$direction"; exit 1; }; \
	done
	@echo "cut paths between cal_clk and reg_clk rejected as expected"
