# ============================================================================
# bad_reset_release.sdc  Sample clock of the late-release netlist
# ============================================================================

create_clock -name smp_clk -period 8.0 [get_ports smp_clk]

set_input_delay  1.0 -clock smp_clk [get_ports adc_data*]
set_output_delay 1.0 -clock smp_clk [get_ports cor_data*]
set_false_path -from [get_ports smp_rst_n]
