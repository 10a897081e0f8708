# ============================================================================
# utilization.tcl  Cell and macro area over the core
# ============================================================================

# CHECK_DEF names the layout and CHECK_STAGE says which one it is. Only the
# start (scan stage, before placement repair) is judged against the target.
# Exit 0 pass, 1 fail, 2 when the check could not run.

set target     0.62
set tolerance  0.010

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# Cells that carry no logic and were never part of the netlist
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc run_check {} {
  foreach name [info globals] {
    global $name
  }

  if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "no readable DEF in CHECK_DEF"
  }
  set stage start
  if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
  }
  if {$stage ni {start placed routed}} {
    error "CHECK_STAGE must be start, placed or routed"
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "the DEF gave no design"
  }
  set dbu [$block getDefUnits]
  set um2 [expr {double($dbu) * $dbu}]

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
  if {$core_area <= 0.0} {
    error "the core has no area"
  }

  # --------------------------------------------------------------------------
  # Areas by kind
  # --------------------------------------------------------------------------

  set macro_area 0.0
  set cell_area  0.0
  set macros 0
  set cells  0
  set physical {}
  set left_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {$type in $physical_types} {
      if {![dict exists $physical $type]} {
        dict set left_out $type 0.0
      }
      dict incr physical $type
      dict set left_out $type [expr {[dict get $left_out $type] + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "the DEF holds no standard cells"
  }

  set utilization [expr {($macro_area + $cell_area) / $core_area}]

  puts ""
  puts "Utilization of the $stage layout, $::env(CHECK_DEF)"
  puts [format "%-28s %12s %10s" item "area um2" count]
  puts [format "%-28s %12.1f" core $core_area]
  puts [format "%-28s %12.1f %10d" macros $macro_area $macros]
  puts [format "%-28s %12.1f %10d" "standard cells" $cell_area $cells]
  dict for {type count} $physical {
    puts [format "%-28s %12.1f %10d" "left out, $type" [dict get $left_out $type] $count]
  }
  puts [format "%-28s %11.2f %%" utilization [expr {100.0 * $utilization}]]

  if {$stage ne "start"} {
    return
  }
  if {abs($utilization - $target) > $tolerance} {
    fail utilization [format "starting utilization %.2f %%, target %.1f %% +/- %.1f points" \
      [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
  }
}

if {[catch {source flow/settings.tcl} message] || [catch run_check message]} {
  puts "ERROR utilization check could not run: $message"
  exit 2
}
if {$problems} {
  puts "utilization check: $problems failures"
  exit 1
}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "start"} {
  puts "utilization check: reported only"
} else {
  puts "utilization check: pass"
}
exit 0
