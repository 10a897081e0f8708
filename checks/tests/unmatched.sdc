# ============================================================================
# unmatched.sdc  A constraint on a port the block lacks
# ============================================================================

set_input_delay -clock smp_clk 1.0 [get_ports adc_valid]
