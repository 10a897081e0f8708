# ============================================================================
# clock_tree.tcl  Insertion delay and skew of each clock tree
# ============================================================================

# Run by OpenROAD on a DEF at one corner and mode, as sign-off times them:
# CHECK_DEF=.../taimen_hdc.def CHECK_CORNER=slow|fast, CHECK_MODE=func|shift
# (default func), and CHECK_SPEF for
# extracted wires (placement estimates without it). Exit 0 when every clock
# meets its limits, 1 when one fails, 2 when the check could not run.

set insertion_limit 2.7
set skew_limits     {smp_clk 0.5 cal_clk 0.7 reg_clk 0.7 scan_clk 0.7}

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# Late arrival of the rising clock edge at a sink pin
proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(?:clone_[0-9]+_)?u_clk_rst[._]u_(smp|cal|reg)_clock_mux[._]} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc run_check {} {
  foreach name [info globals] {
    global $name
  }

  if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "no readable DEF in CHECK_DEF"
  }
  if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast"
  }
  set corner $::env(CHECK_CORNER)

  # --------------------------------------------------------------------------
  # Views, one corner
  # --------------------------------------------------------------------------

  if {$corner eq "slow"} {
    set cell_lib  $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
    set macro_tag $slow_corner
  } else {
    set cell_lib  $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib
    set macro_tag $macro_fast
  }
  read_liberty $cell_lib
  foreach macro $macro_masters {
    read_liberty $kit_root/sg13g2_sram/lib/${macro}_$macro_tag.lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }
  read_def $::env(CHECK_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "the DEF gave no design"
  }

  # Domain of each SRAM clock pin, from the root mux that drives its tree
  set macro_domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set domain [clock_domain [$iterm getNet]]
      if {$domain eq ""} {
        error "[$inst getName]/$pin_name is on no clock tree"
      }
      lappend macro_domains "[$inst getName]/$pin_name" $domain
    }
  }

  source $platform_dir/setRC.tcl
  if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set wires extracted
  } else {
    estimate_parasitics -placement
    set wires estimated
  }

  # --------------------------------------------------------------------------
  # Modes
  # --------------------------------------------------------------------------

  set ::clock_tree_built 1
  set results {}
  # The two SDCs can't share a session: one mode a run, CHECK_MODE
  set mode func
  if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
  }
  set modes {
    func  {constraints/taimen_hdc_func.sdc  {smp_clk cal_clk reg_clk}}
    shift {constraints/taimen_hdc_shift.sdc {scan_clk}}
  }
  if {![dict exists $modes $mode]} {
    error "CHECK_MODE must be func or shift"
  }
  foreach {sdc clocks} [dict get $modes $mode] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    foreach clock $clocks {
      # The timer lists every SRAM clock pin under every clock, so the
      # SRAMs join the tree that the netlist traces them to
      set sinks [dict create]
      foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $macro_domains $name]} {
          dict set sinks $name $pin
        }
      }
      set macros 0
      foreach {name domain} $macro_domains {
        if {$clock eq "scan_clk" || $clock eq "${domain}_clk"} {
          dict set sinks $name [get_pins $name]
          incr macros
        }
      }
      if {[dict size $sinks] == 0} {
        error "$clock has no sinks"
      }

      set early ""
      set late  ""
      foreach pin [dict values $sinks] {
        set value [latency $pin]
        if {$early eq "" || $value < [lindex $early 0]} {
          set early [list $value [get_full_name $pin]]
        }
        if {$late eq "" || $value > [lindex $late 0]} {
          set late [list $value [get_full_name $pin]]
        }
      }
      set insertion [lindex $late 0]
      set skew [expr {[lindex $late 0] - [lindex $early 0]}]
      set limit [dict get $skew_limits $clock]
      lappend results [list $clock [dict size $sinks] $macros $insertion $skew $limit $early $late]

      if {$insertion > $insertion_limit} {
        fail insertion [format "%s at %s: %.3f ns at %s, limit %.1f" $clock $corner $insertion [lindex $late 1] $insertion_limit]
      }
      if {$skew > $limit} {
        fail skew [format "%s at %s: %.3f ns from %s to %s, limit %.1f" $clock $corner $skew [lindex $early 1] [lindex $late 1] $limit]
      }
    }
  }

  puts ""
  puts "Clock trees at $corner, $wires wires, late arrival of the rising edge, derates included"
  puts [format "%-10s %7s %7s %10s %8s %8s" clock sinks macros "insertion" skew limit]
  foreach row $results {
    lassign $row clock count macros insertion skew limit early late
    puts [format "%-10s %7d %7d %10.3f %8.3f %8.1f" $clock $count $macros $insertion $skew $limit]
    puts [format "    earliest %.3f %s" {*}$early]
    puts [format "    latest   %.3f %s" {*}$late]
  }
}

if {[catch {source flow/settings.tcl} message] || [catch run_check message]} {
  puts "ERROR clock tree check could not run: $message"
  exit 2
}
if {$problems} {
  puts "clock tree check: $problems failures"
  exit 1
}
puts "clock tree check: every clock within its limits"
exit 0
