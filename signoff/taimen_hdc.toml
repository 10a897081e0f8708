# ============================================================================
# taimen_hdc.toml  Sign-off configuration of taimen_hdc
# ============================================================================

include = ["signoff/taimen_hdc.limits.toml", "signoff/taimen_hdc.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Files of the layout flow
# ----------------------------------------------------------------------------

# The flow's VARIANT, as in make VARIANT=...; -D flow=NAME picks another
[vars]
flow = "main"

[files]
synth = "build/flow/$flow/synth/taimen_hdc.v"
def   = "build/flow/$flow/final/taimen_hdc.def"
gds   = "build/flow/$flow/final/taimen_hdc.gds"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The main bench stays at the ports. This top runs it with checkers bound to
# the clock-gate cell and the three macros, which keep their names in the
# RTL and in the flattened netlist.
[[extra_bench]]
top      = "taimen_hdc_internal_tb"
files    = ["tb/taimen_hdc_tb.sv", "tb/taimen_hdc_internal_tb.sv"]
plusargs = ["+test=clock_stop +seed=1", "+test=calibration +seed=1", "+test=scan +seed=1"]
