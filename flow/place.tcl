# ============================================================================
# place.tcl  Global and detailed placement
# ============================================================================

source flow/common.tcl

open_stage pdn

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is under case analysis in the functional mode, and only
# -case_ports gives it a buffer tree to its 16,000 loads
repair_design -case_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage place
