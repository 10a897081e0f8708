# ============================================================================
# eco.tcl  Timing and slew repair on the extracted routed layout
# ============================================================================

source flow/common.tcl

open_stage route
load_modes

set out $build/eco
file mkdir $out

# ----------------------------------------------------------------------------
# Extracted wires, each corner
# ----------------------------------------------------------------------------

# The SPEF is read for each scene, as the sign-off reads its own. Wires
# extracted within the session fed the fast corner's hold with other values,
# and shift-mode output hold read 0.15 ns better than at sign-off. A SPEF
# read for the slow and fast scenes alone leaves the shift scenes without
# wires.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build/route/$top.spef
}
write_summary $out/summary_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The scan clock feed is balanced on the extracted wires
balance_scan_feed slow shift_slow

# Hold buffers that repair put at the far end of a capture channel drive the
# whole channel length into an SRAM pin, and only the extracted wire shows
# its slew. Slew first, then hold, each with a margin for the corners.
repair_design -slew_margin $eco_slew_margin
set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $sram_clock_pins

# A hold buffer can land far from its SRAM pin too. In run 60 a buf_1 drove
# 456 um of wire into B_ADDR[6] of capture macro 0 (0.64 ns of slew against
# 0.60 ns), so slew is repaired once more after hold.
repair_design -slew_margin $eco_slew_margin

# The timer here reads the slew at the far end of a long routed wire far
# below the sign-off's figure (0.36 ns against 3.05 ns at the end of 3.2 mm
# from a sg13g2_buf_1), so repair never sees those nets. A weak driver of a
# long net is sized up by rule instead.
set sized 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] < $eco_long_wire * [$block getDefUnits]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+)_[12]$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${base}_4]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr sized
    }
  }
}
puts "eco: $sized drivers of nets over $eco_long_wire um sized up"

# Diodes at SRAM inputs. The router's own check passed a net that reached
# B_ADDR[3] of a capture macro through a Metal1 jog at the end of 288 um of
# Metal2, which the sign-off read as a ratio of 288 against 200 (run 26).
# Every SRAM input gets a diode beside its pin when its driver lies farther
# away than the Metal2 that the pin's own gate and inner metal allow. Given
# only to the nets that this stage routes again, it left A_ADDR[3] of capture
# macro 5 at a ratio of 204.5 against 200 at sign-off, on a net of the
# routing stage that the router's own check had passed (run 51).
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [dict exists $before [$inst getName]] &&
      [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock] || ![$other isInputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found pin_x pin_y
      set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDefUnits])}]
      if {$distance <= $eco_macro_antenna_distance} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master eco_antenna_[llength $diodes]]
      $diode setLocation $pin_x $pin_y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
      puts "eco: diode at [[$other getInst] getName]/[[$other getMTerm] getName], driver [format %.0f $distance] um away"
    }
  }
}
puts "eco: [llength $diodes] diodes at SRAM inputs"

# Only new and resized cells may move while the result is legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

gather_channel_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed are routed again from scratch
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
fill_and_route $out

# ----------------------------------------------------------------------------
# Antennas as OpenROAD reads them
# ----------------------------------------------------------------------------

# The router's own check passed a Metal2 trunk that reached A_ADDR[3] of
# capture macro 5 through a Metal1 jog, while the pin's diode joined it only
# on Metal3, and the sign-off read a ratio of 270 against 200 (run 66).
# OpenROAD reads the DEF here as the sign-off does. Each gate pin over the
# rule gets a buffer beside it, so that the pin sees only the buffer's short
# wire and the trunk ends on a cell input, whose antenna the router repairs.
set antenna_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set antenna_rounds 3

# Gate pins over the rule, as {instance pin} pairs
proc open_antenna_pins {out name} {
  global top
  write_def $out/$name.def
  if {[catch {exec env ANTENNA_DEF=$out/$name.def ANTENNA_REPORT=$out/$name.rpt \
        openroad -no_init -exit flow/antenna_check.tcl > $out/$name.log 2>@1}]} {
    error "antenna check did not run, see $out/$name.log"
  }
  if {![file exists $out/$name.rpt]} {
    error "antenna check wrote no report, see $out/$name.log"
  }
  set report [open $out/$name.rpt]
  set pins {}
  set pin ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $report
  file delete $out/$name.def
  return $pins
}

for {set round 1} {1} {incr round} {
  set pins [open_antenna_pins $out antenna_round_$round]
  puts "eco: antenna round $round, [llength $pins] gate pins over the rule"
  if {![llength $pins]} {
    break
  }
  if {$round > $antenna_rounds} {
    error "eco: gate pins still over the antenna rule after $antenna_rounds rounds: $pins"
  }

  remove_fillers
  global_route -start_incremental
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $antenna_buffer eco_antenna_buffer_$index]
    set pin_net [odb::dbNet_create $block eco_antenna_net_$index]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "eco: buffer [$buffer getName] at $inst_name/$pin_name"
  }
  gather_channel_cells
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  fill_and_route $out
}

save_stage final
write_verilog -remove_cells $filler_masters $build/final/$top.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build/final/$top.spef
}
write_summary $out/summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 > $out/hold_shift_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
