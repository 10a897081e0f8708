# ============================================================================
# common.tcl  Shared set-up of every layout stage
# ============================================================================

source flow/settings.tcl

set top       $::env(FLOW_TOP)
set build     $::env(FLOW_BUILD)
set sdc_func  $::env(FLOW_SDC)

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_lefs {} {
  global tech_lef cell_lef kit_root macro_masters

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }
}

proc read_libs {} {
  global kit_root macro_masters slow_corner fast_corner macro_fast

  define_corners slow fast
  read_liberty -corner slow $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
  read_liberty -corner fast $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib
  foreach macro $macro_masters {
    read_liberty -corner slow $kit_root/sg13g2_sram/lib/${macro}_$slow_corner.lib
    read_liberty -corner fast $kit_root/sg13g2_sram/lib/${macro}_$macro_fast.lib
  }
}

# A stage starts from the database that the one before it saved
proc open_stage {previous} {
  global build sdc_func platform_dir dont_use signal_layers layer_adjustments

  read_libs
  read_db $build/$previous/taimen_hdc.odb
  read_sdc $sdc_func
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Channel groups
# ----------------------------------------------------------------------------

# Repair gives each tied pin of a capture macro its own tie cell, and hold
# repair buffers the channel's own paths, after the floorplan has filled
# the channel groups. Outside a group, the legaliser keeps such cells out of
# the fenced channel, and each lands at a mouth with its wires through it.
# A cell joins a channel's group when every cell and macro it connects to
# belongs to that channel. Cells with any connection outside stay where the
# placer put them: pulled into a channel, the engines' cells broke cal_clk.
# Ungrouped buffers count for neither side, so that a chain of hold
# buffers joins one cell at a time. The capture writer's region takes no
# new cells: it drew in the repeaters of the sample reset, which then ran
# along its rows and crossed the capture band twice. Locked and fixed cells
# join nothing, since they cannot move into the region: in the ECO, where
# every old cell is locked, an antenna diode of the router's joined a
# channel from outside it and the legalization failed.
proc buffer_like {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc gather_channel_cells {} {
  global capture_orient
  set block [ord::get_db_block]

  set channel_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^u_capture_mem_([0-9]+)[./]} $name -> index]} {
        if {[lindex $capture_orient $index] eq "R90"} {
          dict set channel_of $name channel_${index}_[expr {$index + 1}]
        } else {
          dict set channel_of $name channel_[expr {$index - 1}]_${index}
        }
      }
    } elseif {[$inst getGroup] ne "NULL" && [string match channel_* [[$inst getGroup] getName]]} {
      dict set channel_of $name [[$inst getGroup] getName]
    }
  }

  # Candidates are the ungrouped neighbours of channel members
  set front [dict keys $channel_of]
  set joined 0
  while {[llength $front]} {
    set candidates [dict create]
    foreach name $front {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {![dict exists $channel_of [$cell getName]] && ![[$cell getMaster] isBlock] &&
              [$cell getPlacementStatus] eq "PLACED"} {
            dict set candidates [$cell getName] $cell
          }
        }
      }
    }

    set front {}
    dict for {name cell} $candidates {
      set channels {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
          lappend channels outside
          break
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} {
            continue
          }
          if {[dict exists $channel_of $other_name]} {
            lappend channels [dict get $channel_of $other_name]
          } elseif {![buffer_like [$other getInst]]} {
            lappend channels outside
          }
        }
      }
      set channels [lsort -unique $channels]
      if {[llength $channels] != 1 || $channels eq "outside"} {
        continue
      }
      [$block findGroup $channels] addInst $cell
      dict set channel_of $name $channels
      lappend front $name
      incr joined
    }
  }
  puts "channel groups: $joined cells joined"
}

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break rule M1.b. They go in before
# detailed routing, which then routes around their rails. Touching the file
# stop in the stage's folder ends the route early, violations left.
proc fill_and_route {out} {
  global filler_masters route_time_limit min_signal_layer max_signal_layer

  filler_placement $filler_masters
  global_connect
  check_placement -verbose

  file delete $out/stop
  detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit \
    -droute_stop_file $out/stop \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

  # A violation the router leaves stops its antenna cure too. Run 56 left one
  # Metal2 spacing fault between two pins of capture macro 3, 0.5 um apart,
  # whose nets had been routed late. Those nets are drawn again, first.
  for {set round 1} {$round <= 3} {incr round} {
    set nets [violation_nets $out/drc.rpt]
    if {![llength $nets]} {
      break
    }
    puts "route: round $round draws again [llength $nets] nets with violations: [join $nets]"
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit \
      -droute_stop_file $out/stop -first_nets $nets \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  }

  check_antennas -report_file $out/antenna.rpt
  check_wiring
}

# Nets named in a router violation report
proc violation_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
    close $file
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# The DEF beside each database is for the open tools and the checks
proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  write_def $build/$stage/$top.def
}

# ----------------------------------------------------------------------------
# Both modes, once the tree stands
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree stands. Shift is timed beside the functional mode so that
# the chains and the pins get hold repair in both. Further functional SDCs
# may follow the main one.
proc load_modes {args} {
  global sdc_func slow_corner

  set ::clock_tree_built 1
  set_mode func
  read_sdc $sdc_func
  foreach extra $args {
    read_sdc $extra
  }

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
  # The shift scenes must stand before the shift SDC is read: with none,
  # the mean scan_clk arrival is empty and the pins are timed from 0
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  read_sdc -mode shift constraints/taimen_hdc_shift.sdc

  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

# Worst slack and total of each scene and check, and setup by clock
proc write_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %-8s %10s %10s %8s" scene check WNS TNS failing]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $summary [format "%-12s %-8s %10.3f %10.3f %8d" $scene $check $worst $total $failing]
    }
  }
  foreach clock {smp_clk cal_clk reg_clk} {
    set path [lindex [find_timing_paths -path_delay max -scene slow -path_group $clock -group_path_count 1] 0]
    puts $summary [format "%-12s %-8s %10.3f" $clock setup [get_property $path slack]]
  }
  close $summary
}

# ----------------------------------------------------------------------------
# Scan clock feed balance
# ----------------------------------------------------------------------------

# A cell of the feed and its nets are clock wiring that repair leaves alone
proc keep_as_clock {cell} {
  set_dont_touch [get_cells [$cell getName]]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setSigType CLOCK
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Earliest and latest rising arrival at the sinks of a functional clock
proc tree_latency {clock scene} {
  global build
  set file $build/tree_latency.rpt
  report_clock_latency -clocks $clock -scenes $scene -digits 4 > $file
  set report [open $file]
  set lines [split [read $report] "\n"]
  close $report
  file delete $file
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "tree_latency: no latency line for $clock at $scene"
}

# Arrival at the output of one register, from its clock pin, on a path of
# the clock's own group: a path under set_max_delay leaves the clock out
proc register_arrival {clock_pin scene group} {
  set path [lindex [find_timing_paths -from $clock_pin -scenes $scene -path_delay max -path_group $group] 0]
  if {$path eq ""} {
    error "register_arrival: no path from [get_full_name $clock_pin] at $scene"
  }
  get_property [lindex [get_property $path points] 0] arrival
}

# In shift every domain takes scan_clk through the A1 input of its root mux.
# A domain's shift latency is its functional tree plus the difference that
# one of its registers sees between the two modes. A branch gets delay
# cells at its mux until its latest sink is within scan_feed_tolerance of
# the latest sink of any domain.
proc balance_scan_feed {func_scene shift_scene} {
  global scan_feed_delay_cells scan_feed_tolerance scan_feed_max_cells
  set block [ord::get_db_block]

  set muxes [dict create]
  foreach port {smp_clk cal_clk reg_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "A0"} {
        dict set muxes $port [$iterm getInst]
      }
    }
  }

  # A probe register must launch a path of its own clock's group, which a
  # reset synchronizer does not
  set probes [dict create]
  set_mode func
  foreach clock {smp_clk cal_clk reg_clk} {
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {[get_name $pin] ne "CLK" || [string match *u_macro* [get_full_name $pin]]} {
        continue
      }
      if {[find_timing_paths -from $pin -scenes $func_scene -path_delay max -path_group $clock] ne ""} {
        dict set probes $clock $pin
        break
      }
    }
    if {![dict exists $probes $clock]} {
      error "balance_scan_feed: no register of $clock launches a path of its group"
    }
  }

  for {set round 0} {$round <= $scan_feed_max_cells} {incr round} {
    set late [dict create]
    set table {}
    foreach clock {smp_clk cal_clk reg_clk} {
      set_mode func
      lassign [tree_latency $clock $func_scene] early_func late_func
      set probe [dict get $probes $clock]
      set func_arrival [register_arrival $probe $func_scene $clock]
      set_mode shift
      set offset [expr {[register_arrival $probe $shift_scene scan_clk] - $func_arrival}]
      dict set late $clock [expr {$late_func + $offset}]
      lappend table [format "%-8s %8.3f %8.3f %8.3f" $clock [expr {$early_func + $offset}] [expr {$late_func + $offset}] $offset]
    }
    set target [tcl::mathfunc::max {*}[dict values $late]]
    puts "scan feed round $round, $shift_scene: clock, shift early, shift late, feed offset"
    puts [join $table "\n"]

    set added 0
    foreach clock {smp_clk cal_clk reg_clk} {
      set short [expr {$target - [dict get $late $clock]}]
      if {$short <= $scan_feed_tolerance} {
        continue
      }
      # The largest delay cell that fits the shortfall, else the smallest
      set choice [lindex $scan_feed_delay_cells end 0]
      foreach {master delay} [join $scan_feed_delay_cells] {
        if {$delay <= $short} {
          set choice $master
          break
        }
      }
      set mux [dict get $muxes $clock]
      set count [llength [get_cells -quiet scan_feed_delay_*]]
      unset_dont_touch [get_nets [[[$mux findITerm A1] getNet] getName]]
      insert_buffer -buffer_cell $choice -load_pins [list [get_pins [$mux getName]/A1]] \
        -buffer_name scan_feed_delay_$count -net_name scan_feed_delay_$count
      foreach other [[[$mux findITerm A1] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set cell [$other getInst]
        }
      }
      keep_as_clock $cell
      puts [format "scan feed: %s before %s/A1, %.3f ns short" $choice [$mux getName] $short]
      incr added
    }
    if {$added == 0} {
      set_mode func
      return
    }
  }
  set_mode func
  puts "scan feed: still unbalanced after $scan_feed_max_cells rounds"
}
