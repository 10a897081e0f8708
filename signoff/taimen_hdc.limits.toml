# ==========================================================================
# taimen_hdc.limits.toml  Taimen-HDC sign-off limits
# ==========================================================================

kind  = "block"
kit   = "ihp-sg13g2"
# The size check allows 1.5 times this figure, which puts the ceiling at
# 191,667 cells: twice the estimate of about 95,800 at ORDER 4, midway
# between about 76,700 at ORDER 3 and the 115,000 planned at ORDER 5
cells = 127778

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# --------------------------------------------------------------------------
# Clocks, functional mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "smp_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "cal_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

# --------------------------------------------------------------------------
# Clocks, scan shift mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name     = "adc_data*"
modes    = ["func"]
input_ns = [0.0, 3.2]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = "cor_*"
modes     = ["func"]
output_ns = [0.0, 3.6]
load_ff   = 20

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_irq"
modes     = ["func"]
output_ns = [0.0, 10.0]
load_ff   = 20

# --------------------------------------------------------------------------
# Bench goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 8

[[goal]]
figure = "bench_iteration_cycles"
max    = 18000

[[goal]]
figure = "bench_reapply_cycles"
max    = 64

[[goal]]
figure = "latency_margin_cycles"
value  = "2 * bench_order + 2 - bench_latency_cycles"
min    = 0

[[goal]]
figure = "bench_stop_run_cycles"
max    = 50000

# --------------------------------------------------------------------------
# Outline and power
# --------------------------------------------------------------------------

# The outline derived from the gated netlist at ORDER 4 (110,875 cells at
# synthesis, about 3,045,600 um2 of cells and macros at the scan stage):
# 62% starting utilization at 1.6:1 with the core margins
[[goal]]
figure = "die_area_um2"
max    = 5030000

# Workload run at the typical corner: at most 80 mW, about 15% below the
# 93.62 mW of the same outline with unit-level clock gates only
[[goal]]
figure = "power_mw"
max    = 80
