# ============================================================================
# routed_layout.tcl  Constraints, supplies, wiring and slack of a layout
# ============================================================================

# Run by the place-and-route tool on a saved stage:
# CHECK_STAGE=final (default), CHECK_SPEF for extracted wires, CHECK_PENDING
# (default signoff/pending), CHECK_EXTRA_SDC for a further functional SDC,
# and drc.rpt of the stage that routed it (CHECK_DRC, default eco). Exit 0 when the layout passes, 1 when a check
# fails, 2 when the check could not run.

source flow/common.tcl

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# ----------------------------------------------------------------------------
# Object queries that match nothing
# ----------------------------------------------------------------------------

# Every query in the constraints must find something. The SDC is read
# through these, and a query without -quiet that returns nothing is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::original_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

proc run_check {} {
  foreach name [info globals] {
    global $name
  }

  set stage final
  if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
  }
  set pending_file signoff/pending
  if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
  }
  if {![file readable $build/$stage/$top.odb]} {
    error "no database $build/$stage/$top.odb"
  }
  if {![file readable $pending_file]} {
    error "no pending list $pending_file"
  }

  read_libs
  read_db $build/$stage/$top.odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "the database holds no design"
  }

  # --------------------------------------------------------------------------
  # Both modes
  # --------------------------------------------------------------------------

  set extra {}
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    set extra $::env(CHECK_EXTRA_SDC)
  }
  load_modes {*}$extra
  foreach query $unmatched {
    fail constraint "matches nothing: $query"
  }

  source $platform_dir/setRC.tcl
  if {[info exists ::env(CHECK_SPEF)]} {
    foreach scene {slow fast shift_slow shift_fast} {
      read_spef -corner $scene $::env(CHECK_SPEF)
    }
    set wires extracted
  } else {
    estimate_parasitics -placement
    set wires estimated
  }

  # --------------------------------------------------------------------------
  # Unconstrained endpoints, each mode
  # --------------------------------------------------------------------------

  foreach mode {func shift} {
    set_mode $mode
    set report $build/$stage/check_setup_$mode.txt
    check_setup -unconstrained_endpoints -verbose > $report
    set text [read [set channel [open $report]]][close $channel]
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
      continue
    }

    # An input port that drives nothing is no endpoint, only an unread pin
    set unread {}
    foreach line [lrange [split [string trim $text] "\n"] 1 end] {
      set name [string trim $line]
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
          ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        lappend unread $name
      }
    }
    if {[llength $unread]} {
      puts "note: [llength $unread] unread input ports in $mode: [join $unread]"
    }
    if {$count > [llength $unread]} {
      fail endpoints "[expr {$count - [llength $unread]}] unconstrained endpoints in $mode, see $report"
    }
  }
  set_mode func

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macro "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] != 9} {
    fail macro "[llength $macros] macros placed, 9 expected"
  }

  # --------------------------------------------------------------------------
  # Supplies
  # --------------------------------------------------------------------------

  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }
  if {$loose > 10} {
    fail supply "$loose supply pins on no net in all"
  }
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file $build/$stage/grid_$supply.rpt} message]} {
      fail supply "$supply grid: $message"
    }
  }

  # --------------------------------------------------------------------------
  # Wiring
  # --------------------------------------------------------------------------

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        fail wiring "[$net getName] has no wire"
      }
    }
  }
  if {$unrouted > 10} {
    fail wiring "$unrouted nets without wires in all"
  }

  set drc_stage eco
  if {[info exists ::env(CHECK_DRC)]} {
    set drc_stage $::env(CHECK_DRC)
  }
  set drc_report $build/$drc_stage/drc.rpt
  if {![file readable $drc_report]} {
    fail wiring "no router DRC report $drc_report"
  } else {
    set text [read [set channel [open $drc_report]]][close $channel]
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations > 0} {
      fail wiring "$violations router DRC violations, see $drc_report"
    }
  }

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  # Negative slack passes only where signoff/pending lists the slack item
  set text [read [set channel [open $pending_file]]][close $channel]
  set slack_listed [regexp -line {^taimen_hdc:slack:} $text]

  puts [format "%-12s %-6s %10s %8s" scene check WNS failing]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr failing
        }
      }
      if {$worst eq ""} {
        fail slack "no $check paths at $scene"
        continue
      }
      puts [format "%-12s %-6s %10.3f %8d" $scene $check $worst $failing]
      if {$failing > 0 && !$slack_listed} {
        fail slack [format "%s %s: %d endpoints, worst %.3f ns, and signoff/pending lists no slack item" $scene $check $failing $worst]
      } elseif {$failing > 0} {
        puts [format "note: %s %s misses on %d endpoints, listed in signoff/pending" $scene $check $failing]
      }
    }
  }
  puts "Timing on $wires wires"
}

if {[catch run_check message]} {
  puts "ERROR routed layout check could not run: $message"
  exit 2
}
if {$problems > 0} {
  puts "Routed layout check: $problems failures"
  exit 1
}
puts "Routed layout check: pass"
exit 0
