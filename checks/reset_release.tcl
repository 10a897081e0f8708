# ============================================================================
# reset_release.tcl  Reset release of each domain within one cycle
# ============================================================================

# Slow corner, one mode. Either CHECK_DEF with CHECK_SPEF (a routed layout,
# propagated clocks) or CHECK_NETLIST (Verilog, ideal clocks, no wires).
# CHECK_SDC replaces the functional constraints and CHECK_SYNCS the list of
# synchronizers. Exit 0 pass, 1 fail, 2 when the check could not run.

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# Domain synchronizers first, the sample one leading, then the event flags,
# which feed bit synchronizers and are expected to reach no reset pin
set synchronizers {
  u_clk_rst.u_smp_reset_sync domain
  u_clk_rst.u_cal_reset_sync domain
  u_clk_rst.u_reg_reset_sync domain
  u_clk_rst.u_cal_stop_event flag
  u_clk_rst.u_cal_smp_event  flag
  u_clk_rst.u_cal_reg_event  flag
  u_clk_rst.u_smp_reg_event  flag
}

set reset_pins {RESET_B SET_B}

# The net is held by a tie cell, straight or through buffers and inverters
proc tied_off {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Reset pins in the fan-out of a net, through combinational cells only
proc reset_fanout {net} {
  global reset_pins
  set found {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin in $reset_pins} {
          lappend found "[$inst getName]/$pin"
          continue
        }
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc number {value what} {
  if {$value eq "" || ![string is double -strict $value]} {
    error "no $what"
  }
  return $value
}

proc run_check {} {
  foreach name [info globals] {
    global $name
  }

  if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
  }

  set top taimen_hdc
  if {[info exists ::env(CHECK_TOP)]} {
    set top $::env(CHECK_TOP)
  }
  set sdc constraints/taimen_hdc_func.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
  }
  if {[info exists ::env(CHECK_SYNCS)]} {
    set chosen {}
    foreach {name kind} $synchronizers {
      if {$name in $::env(CHECK_SYNCS)} {
        lappend chosen $name $kind
      }
    }
    if {[llength $chosen] != 2 * [llength $::env(CHECK_SYNCS)]} {
      error "CHECK_SYNCS names an unknown synchronizer"
    }
    set synchronizers $chosen
  }
  if {![file readable $sdc]} {
    error "no readable SDC $sdc"
  }

  # --------------------------------------------------------------------------
  # Views, slow corner
  # --------------------------------------------------------------------------

  read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
  foreach macro $macro_masters {
    read_liberty $kit_root/sg13g2_sram/lib/${macro}_$slow_corner.lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }

  if {[info exists ::env(CHECK_DEF)]} {
    if {![file readable $::env(CHECK_DEF)] || ![info exists ::env(CHECK_SPEF)] \
        || ![file readable $::env(CHECK_SPEF)]} {
      error "CHECK_DEF needs a readable DEF and a readable SPEF in CHECK_SPEF"
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
    set routed 1
  } elseif {[info exists ::env(CHECK_NETLIST)] && [file readable $::env(CHECK_NETLIST)]} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    set source $::env(CHECK_NETLIST)
    set routed 0
  } else {
    error "give CHECK_DEF and CHECK_SPEF, or CHECK_NETLIST"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design was read"
  }

  # The SDC's port budgets follow the built tree only on a routed layout
  set ::clock_tree_built $routed
  if {$routed} {
    source $platform_dir/setRC.tcl
    read_spef $::env(CHECK_SPEF)
  }
  read_sdc $sdc
  if {$routed} {
    set_propagated_clock [all_clocks]
  }

  # Recovery and removal are timed only when enabled
  set ::sta_recovery_removal_checks_enabled 1

  # --------------------------------------------------------------------------
  # Reset pins reached from each synchronizer
  # --------------------------------------------------------------------------

  set reached [dict create]
  set results {}
  foreach {sync kind} $synchronizers {
    set held {}
    foreach inst [$block getInsts] {
      if {[string match "$sync.held*" [$inst getName]]} {
        lappend held $inst
      }
    }
    if {[llength $held] != 1} {
      fail found "$sync has [llength $held] held flip-flops, expected 1"
      continue
    }
    set held [lindex $held 0]
    set clock_pin [get_pins -quiet "[$held getName]/CLK"]
    if {[llength $clock_pin] != 1} {
      error "[$held getName] has no clock pin"
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      fail clock "$sync is clocked by [llength $clocks] clocks, expected 1"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set period [get_property [lindex $clocks 0] period]

    set count 0
    set latest ""
    set worst ""
    foreach name [reset_fanout [[$held findITerm Q] getNet]] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "the timer does not know $name"
      }
      dict lappend reached $name $sync
      incr count
      set arrival [number [get_property $pin arrival_max_rise] "release arrival at $name"]
      set slack   [number [get_property $pin slack_max_rise] "recovery slack at $name"]
      if {abs($slack) > 1e6} {
        error "no recovery check is timed at $name"
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    lappend results [list $sync $kind $clock $period $count $latest $worst]

    if {$count == 0} {
      if {$kind eq "domain"} {
        fail found "$sync reaches no reset pin"
      }
      continue
    }
    if {[lindex $worst 0] < 0.0} {
      fail recovery [format "%s: release reaches %s with %.3f ns recovery slack on %s (%.1f ns)" \
        $sync [lindex $worst 1] [lindex $worst 0] $clock $period]
    }
  }

  # --------------------------------------------------------------------------
  # Reset pins that no synchronizer reaches
  # --------------------------------------------------------------------------

  set orphans 0
  set tied 0
  set own 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $reset_pins} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $reached $name]} {
        continue
      }
      set owner ""
      foreach {sync kind} $synchronizers {
        if {[string match "$sync.*" [$inst getName]]} {
          set owner $sync
        }
      }
      if {$owner ne ""} {
        incr own
      } elseif {[tied_off [$iterm getNet]]} {
        incr tied
      } else {
        incr orphans
        if {$orphans <= 10} {
          fail orphan "$name is reached from no synchronizer and is not tied off"
        }
      }
    }
  }
  if {$orphans > 10} {
    fail orphan "$orphans reset pins in all are reached from no synchronizer"
  }

  puts ""
  puts "Reset release at $slow_corner, [expr {$routed ? "extracted wires, propagated clocks" : "no wires, ideal clocks"}], $source"
  puts [format "%-28s %-8s %7s %5s %12s %12s" synchronizer clock period pins "latest ns" "recovery ns"]
  foreach row $results {
    lassign $row sync kind clock period count latest worst
    if {$count == 0} {
      puts [format "%-28s %-8s %7.1f %5d %12s %12s" $sync $clock $period 0 - -]
      continue
    }
    puts [format "%-28s %-8s %7.1f %5d %12.3f %12.3f" $sync $clock $period $count \
      [lindex $latest 0] [lindex $worst 0]]
    puts "    latest at [lindex $latest 1]"
    puts "    worst at  [lindex $worst 1]"
  }
  puts "reset pins of the synchronizers themselves: $own"
  puts "reset pins tied off: $tied"
  puts "reset pins reached from no synchronizer: $orphans"
}

if {[catch {source flow/settings.tcl} message] || [catch run_check message]} {
  puts "ERROR reset release check could not run: $message"
  exit 2
}
if {$problems} {
  puts "reset release check: $problems failures"
  exit 1
}
puts "reset release check: pass"
exit 0
