# ============================================================================
# report.tcl  Timing, band use and congestion of the placement
# ============================================================================

source flow/common.tcl

open_stage place

set out   $build/report
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $out

# ----------------------------------------------------------------------------
# Timing, slow corner for setup, both corners for hold
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open $out/summary.txt w]
puts $summary [format "%-10s %10s %10s" clock "setup WNS" "setup TNS"]
foreach clock {smp_clk cal_clk reg_clk} {
  report_checks -path_delay max -scene slow -path_group $clock -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} > $out/setup_$clock.rpt
  set paths [find_timing_paths -path_delay max -scene slow -path_group $clock -group_path_count 20000 -endpoint_path_count 1]
  set wns 1e9
  set tns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  puts $summary [format "%-10s %10.3f %10.3f" $clock $wns $tns]
}

report_checks -path_delay min -scene slow -group_path_count 20 > $out/hold_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_failing_paths -format tsv -scene slow -file $out/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

puts $summary ""
foreach scene {slow fast} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "%-10s %10.3f" "hold $scene" $worst]
}

# ----------------------------------------------------------------------------
# Band use
# ----------------------------------------------------------------------------

# Cell area over free row area, each counted by the centre of a cell or site
proc band_use {low high} {
  global block dbu
  set low  [expr {$low * $dbu}]
  set high [expr {$high * $dbu}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$centre >= $low && $centre < $high} {
      set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$centre >= $low && $centre < $high} {
      set cells [expr {$cells + double([$box dx]) * [$box dy]}]
    }
  }
  return [list [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]]
}

puts $summary ""
puts $summary [format "%-8s %12s %12s %8s" band "cells um2" "rows um2" "use %"]
foreach {band range} [list south $south_band capture $capture_band north $north_band] {
  lassign [band_use {*}$range] cells rows
  puts $summary [format "%-8s %12.0f %12.0f %8.1f" $band $cells $rows [expr {100.0 * $cells / $rows}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router writes no report when there is no overflow, and would leave
# the last run's standing
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide
estimate_parasitics -global_routing
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $out/setup_global_route.rpt

close $summary
