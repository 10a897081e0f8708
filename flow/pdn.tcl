# ============================================================================
# pdn.tcl  Power grid of the core and the SRAMs
# ============================================================================

source flow/common.tcl

open_stage scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal straps; the
# TopMetal2 straps run to the die edge and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset_x
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset_y \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

set turned {}
set upright {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [$inst getName]
  } else {
    lappend upright [$inst getName]
  }
}

# The turned capture macros carry their Metal4 supply pins across the die,
# and VDD! covers only the 47 um next to the pin edge. Close TopMetal1
# straps meet every pin and take it up by stacked vias.
define_pdn_grid -macro -name capture -instances $turned -halo {0 0} -grid_over_boundary
add_pdn_stripe -grid capture -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid capture -layers {Metal4 TopMetal1}
add_pdn_connect -grid capture -layers {TopMetal1 TopMetal2}

# The upright bins and terms macros have vertical Metal4 pins: Metal5
# stripes cross them and meet the core's TopMetal1 straps
define_pdn_grid -macro -name north -instances $upright -halo {0 0} -grid_over_boundary
add_pdn_stripe -grid north -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid north -layers {Metal4 Metal5}
add_pdn_connect -grid north -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
