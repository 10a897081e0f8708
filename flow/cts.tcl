# ============================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ============================================================================

source flow/common.tcl

open_stage scan_stitch

set out $build/cts
file mkdir $out

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trees start at the root muxes in u_clk_rst, which scan_clk reaches
# through their second input, so one tree per domain serves both modes
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew -apply_ndr $cts_ndr

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree stands. Shift is timed beside the functional mode
# so that the chains get hold repair.
set ::clock_tree_built 1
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

# Session-only margin on the SRAM clock pins, see settings.tcl
set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

gather_channel_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_clock_latency > $out/clock_latency.rpt
report_clock_skew -setup > $out/clock_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} > $out/setup_slow.rpt
report_checks -path_delay min -scene slow -group_path_count 20 > $out/hold_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 > $out/hold_shift_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %-8s %10s %10s" scene check WNS TNS]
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
    puts $summary [format "%-12s %-8s %10.3f %10.3f" $scene $check $worst $total]
  }
}
foreach clock {smp_clk cal_clk reg_clk} {
  set paths [find_timing_paths -path_delay max -scene slow -path_group $clock -group_path_count 1]
  puts $summary [format "%-12s %-8s %10.3f" $clock setup [get_property [lindex $paths 0] slack]]
}
close $summary

save_stage cts
