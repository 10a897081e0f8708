# ============================================================================
# taimen_hdc_spare_trial.toml  Scratch sign-off of the spare-cell trial
# ============================================================================

include = ["signoff/taimen_hdc.limits.toml", "signoff/taimen_hdc.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Files of the trial
# ----------------------------------------------------------------------------

[vars]
start = "build/flow/main/final/taimen_hdc.def"
trial = "build/spare_trial/final/taimen_hdc.def"

# The routed layout with spares, changed by flow/spare_trial.tcl
[files]
synth = "build/flow/main/synth/taimen_hdc.v"
def   = "$trial"
gds   = "build/spare_trial/final/taimen_hdc.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The trial wires spare inputs and outputs into existing nets, so netlist
# and logic differ from the start by design. Each spare flop becomes a sink
# of a leaf, which the clock-tree item counts as a change: the flops are
# excepted, and every tree cell, place and other sink stays checked.
[frozen]
start  = "$start"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "a metal-only change: the spares are already placed, no cell is added, removed, resized or moved, the fill stays, and only the wires of the nets whose pins changed are drawn again; the spare flops join clock leaves by design"

# ----------------------------------------------------------------------------
# Targets of the trial
# ----------------------------------------------------------------------------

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
