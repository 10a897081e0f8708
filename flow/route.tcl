# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill
# ============================================================================

source flow/common.tcl

open_stage cts

load_modes

# Session-only margin on the SRAM clock pins, see settings.tcl
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]

set out $build/route
file mkdir $out

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree and its repairs add about 28 tracks at the mouth of the channel
# between capture macros 3 and 4, which serves both macros' pins. Metal2
# and Metal3 keep a little more of their capacity here than at placement.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A round limit turns the router's early end off
set congestion_rounds 100
file delete $out/congestion.rpt
global_route -congestion_iterations $congestion_rounds \
  -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# Detailed routing starts only from a route without overflow. The router
# writes no report when there is none, and leaves an old one standing.
set congested 0
if {[file exists $out/congestion.rpt]} {
  set congested [regexp -all -line {^violation type} [read [open $out/congestion.rpt]]]
}
if {$congested} {
  error "route: global route left $congested congested gcells, see $out/congestion.rpt"
}

estimate_parasitics -global_routing
write_summary $out/summary_global_route.txt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_global_route.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Routed wires took back hold into the SRAMs and slew at their inputs. The
# slew margin covers the step from global-route to extracted parasitics.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -hold -hold_margin $hold_margin
gather_channel_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_summary $out/summary_repaired.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/antenna_global_route.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

fill_and_route $out

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$top.spef
write_summary $out/summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
