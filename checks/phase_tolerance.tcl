# ============================================================================
# phase_tolerance.tcl  Phase error of reg_clk that the block tolerates
# ============================================================================

# Run by the place-and-route tool at one corner in mode func:
# PHASE_CORNER=slow|fast, PHASE_DEF, PHASE_SPEF, PHASE_OUT (folder),
# PHASE_EXTRA_SDC for a further functional SDC and PHASE_CAP_SCALE in place
# of the corner's capacitance scale. Exit 0 when both limits are measured
# and confirmed, 1 when a direction has no path or a confirmation fails,
# 2 when the measure could not run.

source flow/common.tcl

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# Worst slack, endpoint count and worst path of the paths from one clock to
# the other, or an empty list when there are none. With a channel, every
# endpoint's path is written to it.
proc inter_clock {from to check {channel ""}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$channel ne ""} {
      puts $channel [join [list $from $to $check [format %.4f $slack] $start $end] \t]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  return [list [lindex $worst 0] [llength $paths] {*}[lrange $worst 1 2]]
}

# The four inter-clock sets, keyed by direction and check
proc measure_all {{channel ""}} {
  set result [dict create]
  foreach {from to} {cal_clk reg_clk reg_clk cal_clk} {
    foreach check {setup hold} {
      dict set result $from,$to,$check [inter_clock $from $to $check $channel]
    }
  }
  return $result
}

proc worst_of {result} {
  set worst ""
  dict for {key value} $result {
    if {[llength $value] && ($worst eq "" || [lindex $value 0] < $worst)} {
      set worst [lindex $value 0]
    }
  }
  return $worst
}

proc run_measure {} {
  foreach name [info globals] {
    global $name
  }

  foreach variable {PHASE_CORNER PHASE_DEF PHASE_SPEF PHASE_OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set corner $::env(PHASE_CORNER)
  set out $::env(PHASE_OUT)
  foreach file [list $::env(PHASE_DEF) $::env(PHASE_SPEF)] {
    if {![file readable $file]} {
      error "no readable $file"
    }
  }
  file mkdir $out

  # --------------------------------------------------------------------------
  # Views, one corner
  # --------------------------------------------------------------------------

  # Sign-off times the slow corner on max RC and the fast one on min RC,
  # the nominal capacitance scaled by 1.12 and 0.88
  if {$corner eq "slow"} {
    set cell_lib  $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
    set macro_tag $slow_corner
    set cap_scale 1.12
  } elseif {$corner eq "fast"} {
    set cell_lib  $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib
    set macro_tag $macro_fast
    set cap_scale 0.88
  } else {
    error "PHASE_CORNER must be slow or fast"
  }
  if {[info exists ::env(PHASE_CAP_SCALE)] && $::env(PHASE_CAP_SCALE) ne ""} {
    set cap_scale $::env(PHASE_CAP_SCALE)
  }
  read_liberty $cell_lib
  foreach macro $macro_masters {
    read_liberty $kit_root/sg13g2_sram/lib/${macro}_$macro_tag.lib
  }
  read_lefs
  read_def $::env(PHASE_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "the DEF gave no design"
  }

  # --------------------------------------------------------------------------
  # Extracted wires, scaled for the corner
  # --------------------------------------------------------------------------

  # The scale goes into the capacitance unit of a copy of the SPEF, as
  # sign-off does it. The copy is removed once read.
  source $platform_dir/setRC.tcl
  set scaled $out/${top}_$corner.spef
  set input [open $::env(PHASE_SPEF)]
  set output [open $scaled w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $cap_scale}] $unit"
      set found 1
      break
    }
    puts $output $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  if {!$found} {
    close $input
    close $output
    file delete $scaled
    error "no *C_UNIT line in the header of $::env(PHASE_SPEF)"
  }
  fcopy $input $output
  close $input
  close $output
  read_spef $scaled
  file delete $scaled
  puts "capacitance scaled by $cap_scale at $corner"

  # --------------------------------------------------------------------------
  # Functional mode
  # --------------------------------------------------------------------------

  set ::clock_tree_built 1
  read_sdc $sdc_func
  if {[info exists ::env(PHASE_EXTRA_SDC)] && $::env(PHASE_EXTRA_SDC) ne ""} {
    read_sdc $::env(PHASE_EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Unshifted slack of the whole design
  # --------------------------------------------------------------------------

  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $check path at all"
    }
    dict set design $check $worst
  }
  puts [format "design %s setup %.3f hold %.3f ns" $corner [dict get $design setup] [dict get $design hold]]

  # --------------------------------------------------------------------------
  # Port paths between the two clocks
  # --------------------------------------------------------------------------

  # An offset at the pins moves the AXI budgets too, which count from
  # reg_clk, so port paths are counted here and then cut from the measure.
  # Each port is asked on its own, so that a worse path from another port
  # into the same endpoint hides none.
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach {from to} {cal_clk reg_clk reg_clk cal_clk} {
    foreach {check delay} {setup max hold min} {
      set count 0
      set worst ""
      foreach port [concat $inputs $outputs] {
        if {[get_property $port direction] eq "input"} {
          set path [find_timing_paths -from $port -to [get_clocks $to] -path_delay $delay]
        } else {
          set path [find_timing_paths -from [get_clocks $from] -to $port -path_delay $delay]
        }
        if {$path eq ""} {
          continue
        }
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq "" ||
            [get_name $launch] ne $from || [get_name $capture] ne $to} {
          continue
        }
        incr count
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$count} {
        set text [format "%d ports, worst %.3f ns" $count $worst]
      } else {
        set text "none"
      }
      puts "ports $corner $from to $to $check: $text of [llength $inputs] inputs and [llength $outputs] outputs, left out"
    }
  }
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]

  # --------------------------------------------------------------------------
  # Inter-clock slack without offset
  # --------------------------------------------------------------------------

  set table [open $out/paths_$corner.tsv w]
  puts $table [join {launch capture check slack startpoint endpoint} \t]
  set base [measure_all $table]
  close $table
  dict for {key value} $base {
    lassign [split $key ,] from to check
    if {[llength $value] == 0} {
      fail paths "no $from to $to $check path at $corner"
      continue
    }
    lassign $value slack count start end
    puts [format "slack %s %s to %s %s %.3f ns, %d endpoints, from %s to %s" \
      $corner $from $to $check $slack $count $start $end]
  }
  if {$problems} {
    return
  }

  # --------------------------------------------------------------------------
  # Limits
  # --------------------------------------------------------------------------

  # reg_clk late by d: cal to reg setup gains d and hold loses d, reg to cal
  # setup loses d and hold gains d. Early is the other way round.
  set sides {
    late  {cal_clk,reg_clk,hold  reg_clk,cal_clk,setup}
    early {cal_clk,reg_clk,setup reg_clk,cal_clk,hold}
  }
  set limits [dict create]
  foreach {side keys} $sides {
    set binding ""
    foreach key $keys {
      if {$binding eq "" || [lindex [dict get $base $key] 0] < [lindex [dict get $base $binding] 0]} {
        set binding $key
      }
    }
    lassign [dict get $base $binding] limit count start end
    lassign [split $binding ,] from to check
    dict set limits $side $limit
    dict set rows $side [list $corner $side [format %.3f $limit] $check $from $to]
    puts [format "phase %s %s %.3f ns" $corner $side $limit]
    puts "binding $corner $side: $check $from to $to, from $start to $end"
    report_checks -from [get_pins $start] -to [get_pins $end] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > $out/binding_${corner}_$side.rpt
  }

  # --------------------------------------------------------------------------
  # Confirmation at 5 ps either side of each limit
  # --------------------------------------------------------------------------

  # An early reg_clk is a negative source latency
  foreach side {late early} {
    set limit [dict get $limits $side]
    foreach {step expected} {-0.005 pass 0.005 fail} {
      set offset [expr {$limit + $step}]
      set latency [expr {$side eq "late" ? $offset : -$offset}]
      set_clock_latency -source $latency [get_clocks reg_clk]
      set shifted [measure_all]
      set worst [worst_of $shifted]
      set outcome [expr {$worst >= 0 ? "pass" : "fail"}]
      puts [format "confirm %s %s %+.3f ns offset %.3f: %s, worst %.3f ns (expected %s)" \
        $corner $side $step $offset $outcome $worst $expected]
      dict lappend rows $side $outcome
      if {$outcome ne $expected} {
        fail confirm [format "%s %s at %.3f ns offset: %s, expected %s" $corner $side $offset $outcome $expected]
      }

      # The slacks must have moved by the offset exactly
      dict for {key value} $shifted {
        lassign [split $key ,] from to check
        set gain [expr {($check eq "setup") == ($from eq "cal_clk") ? 1 : -1}]
        if {$side eq "early"} {
          set gain [expr {-$gain}]
        }
        set predicted [expr {[lindex [dict get $base $key] 0] + $gain * $offset}]
        set drift [expr {abs([lindex $value 0] - $predicted)}]
        if {$drift > 0.002} {
          fail linear [format "%s %s to %s %s at %s %.3f ns: slack %.3f ns, %.3f ns predicted" \
            $corner $from $to $check $side $offset [lindex $value 0] $predicted]
        }
      }
    }
  }
  set_clock_latency -source 0 [get_clocks reg_clk]

  set summary [open $out/phase_$corner.txt w]
  foreach side {late early} {
    puts $summary [format "%-6s %-6s %8s   %-6s %-8s %-8s %-6s %s" {*}[dict get $rows $side]]
  }
  close $summary
}

if {[catch run_measure message]} {
  puts "ERROR phase tolerance could not run: $message"
  exit 2
}
if {$problems} {
  puts "Phase tolerance: $problems failures"
  exit 1
}
puts "Phase tolerance: measured and confirmed"
exit 0
