# ============================================================================
# taimen_hdc_shift.sdc  Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every root mux takes scan_clk, resets and flags are held off, SRAM
# enables are forced low in the wrappers
set_case_analysis 1 [get_ports scan_mode]

# Scan flip-flops take SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains, scan_clk
# ----------------------------------------------------------------------------

# The tester gets 30% of the period on each side (12 ns of 40). That leaves
# 16 ns for the longest pin-to-chain wire across the die, plus uncertainty
# and setup, and keeps the budget independent of where a chain starts.
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 12.0 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional pins, scan_clk
# ----------------------------------------------------------------------------

# In shift every flip-flop takes SCD and every root mux scan_clk, so no
# functional pin reaches a chain. The tester still holds them against
# scan_clk, with the scan pins' budget.
set functional_inputs [get_ports {smp_* adc_data* cal_* reg_* s_axi_*} -filter "direction == input"]
set functional_outputs [get_ports {cor_* cal_* s_axi_* reg_*} -filter "direction == output"]

set_input_delay  {*}$scan_outside -max 12.0 $functional_inputs
set_input_delay  {*}$scan_outside -min 0.0  $functional_inputs
set_output_delay {*}$scan_outside -max 12.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0  $functional_outputs
