# ============================================================================
# handoff_readback.tcl  Hand-off views read back as chip integration reads them
# ============================================================================

# Run by the place-and-route tool on the hand-off folder (READBACK_VIEWS,
# default FLOW_BUILD/handoff). READBACK_RUN=library places the block's LEF
# in a test top and times it with the three models. READBACK_RUN=MODE:CORNER
# (func or shift, slow, typ or fast) times the netlist, SPEF and stand-alone
# SDC, or READBACK_SDC in place of the mode's SDC. Exit 0 when the views
# pass, 1 when a check fails, 2 when the check could not run.

source flow/settings.tcl

set top   $::env(FLOW_TOP)
set work  $::env(FLOW_BUILD)/handoff_readback
set views $::env(FLOW_BUILD)/handoff
if {[info exists ::env(READBACK_VIEWS)]} {
  set views $::env(READBACK_VIEWS)
}
set_thread_count $::env(FLOW_THREADS)

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

# Kit and model names of each corner, cells then SRAMs
set corners [dict create \
  slow [list $slow_corner $slow_corner] \
  typ  [list $typ_corner  $typ_corner] \
  fast [list $fast_corner $macro_fast]]

# Nominal voltage and temperature in a corner's name (fast_1p32V_m40C)
proc corner_conditions {name} {
  if {![regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $name -> volts decimals minus degrees]} {
    error "the corner name $name gives no voltage and temperature"
  }
  list $volts.$decimals [expr {$minus eq "m" ? -$degrees : $degrees}]
}

proc need_file {file} {
  if {![file readable $file]} {
    error "no file $file"
  }
}

# Every warning and error printed while a step reads counts as a failure,
# unless the step takes its warnings as notes
proc read_step {topic script {warnings fail}} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^\[ERROR} $line] || ([regexp {^\[WARNING} $line] && $warnings eq "fail")} {
      fail $topic $line
    } elseif {[regexp {^\[WARNING} $line]} {
      puts "note: $topic: $line"
    }
  }
  if {$status} {
    fail $topic $message
  }
}

# ----------------------------------------------------------------------------
# Block LEF and timing models in a test top
# ----------------------------------------------------------------------------

proc check_library {} {
  foreach name [info globals] {
    global $name
  }

  set lef $views/$top.lef
  need_file $lef
  set models [dict create]
  dict for {corner names} $corners {
    dict set models $corner $views/${top}_[lindex $names 0].lib
    need_file [dict get $models $corner]
  }

  read_step lef {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$lef holds no macro $top"
  }
  set units [[ord::get_db] getDbuPerMicron]
  if {![$master isBlock]} {
    fail lef "$top is of class [$master getType], not BLOCK"
  }
  # In database units, since the settings may write a trailing zero
  set size [list [$master getWidth] [$master getHeight]]
  set die [lmap value [list $die_width $die_height] {expr {round($value * $units)}}]
  if {$size ne $die} {
    set size_um [lmap value $size {expr {$value / double($units)}}]
    fail lef "$top is [join $size_um { by }] um, the die [join [list $die_width $die_height] { by }]"
  }

  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }

  # --------------------------------------------------------------------------
  # Models, one for each corner
  # --------------------------------------------------------------------------

  # A pin without arcs only warns, see the arcs below
  define_corners {*}[dict keys $corners]
  dict for {corner model} $models {
    read_step model {
      read_liberty -corner $corner $model
    } notes

    set text [read [set channel [open $model]]][close $channel]
    lassign [corner_conditions [lindex [dict get $corners $corner] 0]] voltage temperature
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> stated_voltage] ||
        ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> stated_temperature]} {
      error "$model states no nominal voltage or temperature"
    }
    if {$stated_voltage != $voltage || $stated_temperature != $temperature} {
      fail model "$model is at $stated_voltage V and $stated_temperature C, the $corner corner at $voltage V and $temperature C"
    }

    set library [file rootname [file tail $model]]
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} {
      fail model "$model holds no cell $top in a library $library"
      continue
    }
    set model_pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $lef_pins {
      if {![dict exists $model_pins $name]} {
        fail model "$library lacks the LEF pin $name"
      } elseif {[dict get $model_pins $name] ne $direction} {
        fail model "$library has $name as [dict get $model_pins $name], the LEF as $direction"
      }
    }
    foreach name [dict keys $model_pins] {
      if {![dict exists $lef_pins $name]} {
        fail model "$library has a pin $name that the LEF lacks"
      }
    }
  }

  # --------------------------------------------------------------------------
  # Test top with the block placed
  # --------------------------------------------------------------------------

  set buses [dict create]
  foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base [dict get $lef_pins $name]
    } else {
      dict set buses $name {}
      dict set directions $name [dict get $lef_pins $name]
    }
  }
  file mkdir $work
  set test_top $work/${top}_test.v
  set netlist [open $test_top w]
  puts $netlist "module ${top}_test ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $netlist "  [dict get $directions $base] $range$base;"
  }
  puts $netlist "  $top u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
  puts $netlist "endmodule"
  close $netlist

  read_step netlist {
    read_verilog $test_top
    link_design ${top}_test
  }

  # The block sits at the lower left of a core with the block's own margins
  set origin [list $core_margin_x $core_margin_y]
  read_step floorplan {
    initialize_floorplan -site $site \
      -die_area  [list 0 0 [expr {$die_width + 2 * $core_margin_x}] [expr {$die_height + 2 * $core_margin_y}]] \
      -core_area [list {*}$origin [expr {$die_width + $core_margin_x}] [expr {$die_height + $core_margin_y}]]
    place_inst -name u_block -location $origin -status FIXED
  }
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL"} {
    error "the test top has no instance u_block"
  }
  set box [$inst getBBox]
  # Compared in database units, since the sums in um carry rounding
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [lmap value [list {*}$origin [expr {$die_width + $core_margin_x}] [expr {$die_height + $core_margin_y}]] {
    expr {round($value * $units)}
  }]
  if {$placed ne $expected} {
    fail floorplan "u_block covers {$placed}, {$expected} expected"
  }

  # --------------------------------------------------------------------------
  # Arcs of each model
  # --------------------------------------------------------------------------

  # Unread inputs, constant outputs and the scan pins, held in func, have no
  # arcs. Every model must have the same arcs as the slow one.
  dict for {corner model} $models {
    set library [file rootname [file tail $model]]
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} {
      continue
    }
    set arcs [get_timing_edges -of_objects $cell]
    set timed [dict create]
    foreach arc $arcs {
      if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} {
        error "unparsed arc name [get_full_name $arc]"
      }
      dict set timed $from 1
      dict set timed $to 1
    }
    set untimed {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![dict exists $timed [get_name $pin]]} {
        lappend untimed [get_name $pin]
      }
    }
    set untimed [lsort -dictionary $untimed]
    if {$corner eq "slow"} {
      set reference [list [llength $arcs] $untimed]
      puts "note: [llength $arcs] arcs, [llength $untimed] pins without: [join $untimed]"
    } elseif {[list [llength $arcs] $untimed] ne $reference} {
      fail model "$library has [llength $arcs] arcs and [llength $untimed] pins without, the slow model [lindex $reference 0] and [llength [lindex $reference 1]]"
    }
  }

  # --------------------------------------------------------------------------
  # Clock to output at each corner
  # --------------------------------------------------------------------------

  # Each model has its own delays only if it was written alone, so the
  # block's clock-to-output must grow from fast through typ to slow
  read_step constraint {
    create_clock -name smp_clk -period 8.0 [get_ports smp_clk]
    set_propagated_clock [all_clocks]
    set_output_delay 0.0 -clock smp_clk [get_ports cor_valid]
  }
  set arrivals {}
  foreach corner {fast typ slow} {
    set path [lindex [find_timing_paths -to [get_ports cor_valid] -path_delay max -scene $corner] 0]
    if {$path eq ""} {
      fail model "no path from smp_clk to cor_valid at $corner"
      continue
    }
    set arrival [get_property $path arrival]
    puts [format "clock to cor_valid at %-4s %7.3f ns" $corner $arrival]
    if {[llength $arrivals] && $arrival <= [lindex $arrivals end]} {
      fail model "clock to cor_valid at $corner is $arrival ns, no more than at the corner before"
    }
    lappend arrivals $arrival
  }
}

# ----------------------------------------------------------------------------
# Netlist, SPEF and stand-alone SDC in the timer
# ----------------------------------------------------------------------------

# A pin whose net a tie cell drives
proc tie_driven {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}
}

proc check_timing {mode corner} {
  foreach name [info globals] {
    global $name
  }

  set sdc $views/${top}_$mode.sdc
  if {[info exists ::env(READBACK_SDC)]} {
    set sdc $::env(READBACK_SDC)
  }
  set netlist $views/$top.v
  set spef $views/$top.spef
  foreach file [list $sdc $netlist $spef] {
    need_file $file
  }

  # Chip integration has no sign-off helper, so the SDC must source nothing
  set text [read [set channel [open $sdc]]][close $channel]
  foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    fail constraint "$sdc does not stand alone: [string trim $line]"
  }

  lassign [dict get $corners $corner] cell_corner macro_corner
  read_step library {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
      read_lef [macro_lef $macro]
    }
    read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macro_masters {
      read_liberty $kit_root/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
  }
  read_step netlist {
    read_verilog $netlist
    link_design $top
  }

  read_step constraint {
    read_sdc $sdc
  }
  read_step parasitics {
    read_spef $spef
  }

  # --------------------------------------------------------------------------
  # Parasitics on every driver with a load
  # --------------------------------------------------------------------------

  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "unparsed annotation report: [string range $report 0 200]"
  }
  if {$partial > 0} {
    fail parasitics "$partial drivers only partly annotated"
  }
  set loaded {}
  set idle 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "annotation report names $name, which the netlist lacks"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    } else {
      incr idle
    }
  }
  if {[llength $loaded]} {
    fail parasitics "[llength $loaded] drivers with loads and no parasitics: [lrange $loaded 0 9]"
  }
  if {$idle} {
    puts "note: $idle unannotated drivers have no load"
  }

  # --------------------------------------------------------------------------
  # Constraint gaps
  # --------------------------------------------------------------------------

  # Inputs without a delay are left out: the resets and flags are bounded by
  # set_max_delay alone, and scan_clk has no clock in func
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
      -multiple_clock -loops -generated_clocks -clock_gating
  }
  set heading ""
  set gaps [dict create]
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set gaps $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      dict lappend gaps $heading $item
    } else {
      error "unparsed check_setup line: $line"
    }
  }
  dict for {heading items} $gaps {
    # Spare flip-flops hold their clock pins on tie cells (specification,
    # section 13.6). Any other pin without a clock fails.
    if {[regexp {unclocked register/latch pin} $heading]} {
      set tied {}
      set items [lmap item $items {
        if {[tie_driven $item]} {
          lappend tied $item
          continue
        }
        set item
      }]
      puts "note: [llength $tied] register clock pins held by tie cells"
      if {![llength $items]} {
        continue
      }
    }
    if {![regexp {unconstrained endpoint} $heading]} {
      fail setup "$heading [lrange $items 0 9]"
      continue
    }

    # An input port that drives nothing is no endpoint, only an unread pin
    set unread {}
    set endpoints {}
    foreach item $items {
      if {[unread_input $item]} {
        lappend unread $item
      } else {
        lappend endpoints $item
      }
    }
    if {[llength $unread]} {
      puts "note: [llength $unread] unread input ports: [join $unread]"
    }
    if {[llength $endpoints]} {
      fail endpoints "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 9]"
    }
  }

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  # Reported, not judged: sign-off judges slack on its own extraction
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail slack "no $check paths"
      continue
    }
    set endpoints [dict create]
    foreach path $paths {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "%-5s %-4s %-5s %6d endpoints, worst slack %7.3f ns" $mode $corner $check [dict size $endpoints] $worst]
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set run ""
if {[info exists ::env(READBACK_RUN)]} {
  set run $::env(READBACK_RUN)
}
lassign [split $run :] run_mode run_corner
if {$run eq "library"} {
  set status [catch check_library message]
} elseif {$run_mode in {func shift} && [dict exists $corners $run_corner]} {
  set status [catch {check_timing $run_mode $run_corner} message]
} else {
  set status 1
  set message "READBACK_RUN must be library or MODE:CORNER, such as func:slow"
}
if {$status} {
  puts "ERROR hand-off read-back could not run: $message"
  exit 2
}
if {$problems > 0} {
  puts "Hand-off read-back, $run: $problems failures"
  exit 1
}
puts "Hand-off read-back, $run: pass"
exit 0
