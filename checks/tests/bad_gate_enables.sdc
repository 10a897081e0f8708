# ============================================================================
# bad_gate_enables.sdc  Planted input: no setup room on cal_clk
# ============================================================================

# 9 ns of setup uncertainty on the 10 ns cal_clk leaves every cal enable
# path short, so the gate enable check must fail
set_clock_uncertainty -setup 9.0 [get_clocks cal_clk]
