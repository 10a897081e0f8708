# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill
# ============================================================================

source flow/common.tcl

# The port budgets follow the tree, as in the clock tree stage
set ::clock_tree_built 1
open_stage cts

# ----------------------------------------------------------------------------
# Modes, as in the clock tree stage
# ----------------------------------------------------------------------------

set_mode func
read_sdc $sdc_func
read_sdc -mode shift constraints/taimen_hdc_shift.sdc

set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {[string match *$slow_corner $name]} {
    lappend slow_libs $name
  } else {
    lappend fast_libs $name
  }
}
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]

set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]

set out $build/route
file mkdir $out

proc write_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-10s %-8s %10s %10s" scene check WNS TNS]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 20000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      puts $summary [format "%-10s %-8s %10.3f %10.3f" $scene $check $worst $total]
    }
  }
  foreach clock {smp_clk cal_clk reg_clk} {
    set path [lindex [find_timing_paths -path_delay max -scene slow -path_group $clock -group_path_count 1] 0]
    puts $summary [format "%-10s %-8s %10.3f" $clock setup [get_property $path slack]]
  }
  close $summary
}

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
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break rule M1.b. They go in before
# detailed routing, which then routes around their rails.
filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Touching build/flow/VARIANT/route/stop ends the route early, violations left
file delete $out/stop
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit \
  -droute_stop_file $out/stop \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

check_antennas -report_file $out/antenna.rpt
check_wiring

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final/$top.spef
write_summary $out/summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
