# ============================================================================
# taimen_hdc_func.sdc  Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional clocks through the root muxes, resets and flags live
set_case_analysis 0 [get_ports scan_mode]

# Clock gates follow their enables and scan flip-flops take D
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------

create_clock -name smp_clk -period 8.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.24 [get_clocks smp_clk]
set_clock_uncertainty -hold  0.05 [get_clocks smp_clk]

# ----------------------------------------------------------------------------
# Calibration and register clocks
# ----------------------------------------------------------------------------

# reg_clk is cal_clk divided by two outside, rising edges aligned, so paths
# between the two are timed as synchronous
create_clock -name cal_clk -period 10.0 -waveform {0.0 5.0}  [get_ports cal_clk]
create_clock -name reg_clk -period 20.0 -waveform {0.0 10.0} [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [get_clocks cal_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cal_clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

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
# Converter input and corrected output, smp_clk
# ----------------------------------------------------------------------------

set smp_outside [at_mean_arrival smp_clk]

set_input_delay  {*}$smp_outside -max 3.2 [get_ports adc_data*]
set_input_delay  {*}$smp_outside -min 0.0 [get_ports adc_data*]
set_output_delay {*}$smp_outside -max 3.6 [get_ports {cor_data* cor_valid}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {cor_data* cor_valid}]

# ----------------------------------------------------------------------------
# Register interface, reg_clk
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

set axi_inputs  [get_ports {s_axi_aw* s_axi_w* s_axi_bready s_axi_ar* s_axi_rready} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* reg_irq} -filter "direction == output"]

set_input_delay  {*}$reg_outside -max 9.0  $axi_inputs
set_input_delay  {*}$reg_outside -min 0.0  $axi_inputs
set_output_delay {*}$reg_outside -max 10.0 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0  $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and output
# ----------------------------------------------------------------------------

# The resets assert at once and are released through hdc_reset_sync in every
# domain that reads them. Bound the pin to the cells at half a sample period
# so that all stages of a domain see the release together, and drop hold,
# which the synchronizer makes meaningless.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {smp_rst_n cal_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {smp_rst_n cal_rst_n reg_rst_n}]

# smp_clk_valid clears the sample run flag and sets the calibration stop flag
# through reset synchronizers, like a reset, so it gets the same bound.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports smp_clk_valid]
set_false_path -hold -from [get_ports smp_clk_valid]

# cal_stop_req is a level from the power manager, read through hdc_sync_bit.
# The bound keeps the synchronizer's first stage close to its pin. The input
# delay only gives the pin a launching clock, so that its path counts as
# constrained; the bound replaces the setup check that it would make.
set cal_outside [at_mean_arrival cal_clk]
set_input_delay {*}$cal_outside 0.0 [get_ports cal_stop_req]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports cal_stop_req]
set_false_path -hold -from [get_ports cal_stop_req]

# cal_stop_ack is a registered level that the power manager synchronizes on a
# clock of its own. It has no budget outside, so its output delay is 0 and
# the bound on the flop-to-pin path is what times it.
set_output_delay {*}$cal_outside -max 0.0 [get_ports cal_stop_ack]
set_output_delay {*}$cal_outside -min 0.0 [get_ports cal_stop_ack]
set_max_delay 4.0 -ignore_clock_latency -to [get_ports cal_stop_ack]
set_false_path -hold -to [get_ports cal_stop_ack]

# ----------------------------------------------------------------------------
# Scan pins, held in functional mode
# ----------------------------------------------------------------------------

# With scan_en at 0 no flip-flop takes scan_in, and nothing outside samples
# scan_out, which follows the last flip-flop of its chain. A chain lies in
# whichever domain the layout gives it, so the pins are timed like the
# asynchronous ones: a nominal delay on smp_clk, a bound of one sample
# period on the wire, and no hold check. Shift mode times them for real.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$smp_outside 0.0 $scan_inputs
set_output_delay {*}$smp_outside 0.0 $scan_outputs
set_max_delay 8.0 -ignore_clock_latency -from $scan_inputs
set_max_delay 8.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# ----------------------------------------------------------------------------
# Crossings between smp_clk and the cal_clk and reg_clk pair
# ----------------------------------------------------------------------------

# Every signal between the sample domain and the other two enters a
# synchronizer, or is bus data held still by the load or capture handshake
# that such a synchronizer qualifies. Bound the wire to one sample period, so
# that held data settles long before the handshake lets it be taken, and drop
# hold, which has no meaning between unrelated edges.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {cal_clk reg_clk}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {cal_clk reg_clk}] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {cal_clk reg_clk}]
set_false_path -hold -from [get_clocks {cal_clk reg_clk}] -to [get_clocks smp_clk]
