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

# The SPEF is read for each corner, as the sign-off reads its own. Wires
# extracted within the session fed the fast corner's hold with other values,
# and shift-mode output hold read 0.15 ns better than at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/$top.spef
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

# Hold buffers that repair put at the far end of a capture channel drive the
# whole channel length into an SRAM pin, and only the extracted wire shows
# its slew. Slew first, then hold, each with a margin for the corners.
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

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
save_stage final
write_verilog -remove_cells $filler_masters $build/final/$top.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$top.spef
}
write_summary $out/summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 > $out/hold_shift_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
