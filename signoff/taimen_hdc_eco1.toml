# ============================================================================
# taimen_hdc_eco1.toml  Sign-off configuration of ECO 1 on release 1.0
# ============================================================================

include = ["signoff/taimen_hdc.limits.toml", "signoff/taimen_hdc.common.toml"]
design  = "build/eco1/design.json"

# ----------------------------------------------------------------------------
# Files of the ECO
# ----------------------------------------------------------------------------

# The patched RTL is synthesized only as the reference of the equivalence
# proof. The layout is the routed 1.0 database changed by flow/eco1.tcl.
[files]
synth = "build/eco1/synth/taimen_hdc.v"
def   = "build/eco1/final/taimen_hdc.def"
gds   = "build/eco1/final/taimen_hdc.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# One RESET_B pin moves from the constant tree to the solver's reset tree.
# The netlist changes by that connection, so netlist and logic are not kept.
[frozen]
start  = "build/flow/main/final/taimen_hdc.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "ECO 1 is metal only: no cell is added, removed, resized or moved, and only the wires of the two nets whose pins changed are drawn again"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Set from the change: one pin moves between two nets, and nothing else may
# be touched

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "taimen_hdc_internal_tb"
files    = ["build/eco1/src/tb/taimen_hdc_tb.sv", "build/eco1/src/tb/taimen_hdc_internal_tb.sv"]
plusargs = ["+test=clock_stop +seed=1", "+test=calibration +seed=1", "+test=scan +seed=1"]
