# ============================================================================
# place.tcl  Global and detailed placement
# ============================================================================

source flow/common.tcl

open_stage pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Routing room around the capture band
# ----------------------------------------------------------------------------

# Every wire between the south and north bands climbs through a channel or
# an edge corridor on Metal2 and Metal4. The rows at the channel mouths and
# in the corridors are kept free of cells to leave those layers to it.
set capture_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_capture_mem_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend capture_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set west_corridor [expr {[tcl::mathfunc::min {*}$capture_x] - $macro_halo}]
set east_corridor [expr {[tcl::mathfunc::max {*}$capture_x] + $macro_halo}]
set south_top     [lindex $south_band 1]
set north_bottom  [lindex $north_band 0]

set keep_free [list \
  [list 0.0            $south_top                 $die_width     [lindex $capture_band 0]] \
  [list 0.0            [lindex $capture_band 1]   $die_width     $north_bottom] \
  [list 0.0            $south_top                 $west_corridor $north_bottom] \
  [list $east_corridor $south_top                 $die_width     $north_bottom]]
foreach box $keep_free {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($y1 + $mouth_clearance) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y2 - $mouth_clearance) * $dbu)}]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets one buffer beside its pin, so the chip sees one
# known load and drive. scan_mode is under case analysis in both modes, which
# the port buffering skips, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell $port_buffer -net [$scan_mode_net getName] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is under case analysis in the functional mode, and only
# -case_ports gives it a buffer tree to its 16,000 loads
repair_design -case_ports
gather_channel_cells

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The Goertzel engines fill the north band, and their loop paths leave weak
# drivers on long wires, so they are sized and buffered before the tree
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

save_stage place
