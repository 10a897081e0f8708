# ============================================================================
# place.tcl  Global and detailed placement
# ============================================================================

source flow/common.tcl

open_stage spares

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Routing room around the capture band
# ----------------------------------------------------------------------------

# Every wire between the south and north bands climbs through a channel or
# an edge corridor on Metal2 and Metal4. The rows at the channel mouths and
# in the corridors are kept free of cells to leave those layers to it.
set capture_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_capture_mem_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend capture_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set west_corridor [expr {[tcl::mathfunc::min {*}$capture_x] - $macro_halo}]
set east_corridor [expr {[tcl::mathfunc::max {*}$capture_x] + $macro_halo}]
set south_top     [lindex $south_band 1]
set north_bottom  [lindex $north_band 0]

# The strip along the west edge stays open for the clock roots, the scan
# clock feed and the port buffers of the west pins
set keep_free [list \
  [list $clock_strip   $south_top                 $die_width     [lindex $capture_band 0]] \
  [list $clock_strip   [lindex $capture_band 1]   $die_width     $north_bottom] \
  [list $clock_strip   $south_top                 $west_corridor $north_bottom] \
  [list $east_corridor $south_top                 $die_width     $north_bottom]]
foreach box $keep_free {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($y1 + $mouth_clearance) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y2 - $mouth_clearance) * $dbu)}]
}

# The strip itself is a soft blockage: the global placer keeps logic out,
# and the port buffers may still be legalized into it. Left open, it took
# about 600 cells of lane 0 in a file 20 um wide, and their wires overflowed
# Metal2 along the west edge.
set strip [odb::dbBlockage_create $block [expr {round($core_margin_x * $dbu)}] \
  [expr {round(($south_top + $mouth_clearance) * $dbu)}] [expr {round($clock_strip * $dbu)}] \
  [expr {round(($north_bottom - $mouth_clearance) * $dbu)}]]
$strip setSoft

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A cell fixed on the row that holds a point, snapped to the site grid
proc place_fixed {inst x y} {
  global dbu
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {round($y * $dbu) < [$box yMin] || round($y * $dbu) >= [$box yMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set column [expr {round((round($x * $dbu) - [$box xMin] - $width / 2.0) / $site_width)}]
    set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site_width))}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "place: no row at y $y for [$inst getName]"
}

proc pin_centre {bterm} {
  global dbu
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Point just inside the core, level with a pin on the west or south edge
proc inside_pin {bterm} {
  global core_margin_x core_margin_y
  lassign [pin_centre $bterm] x y
  if {$x < $y} {
    return [list [expr {$core_margin_x + 2.0}] $y]
  }
  return [list $x [expr {$core_margin_y + 2.0}]]
}

# The root mux of each domain is the mux whose A0 input the clock port
# drives. Each is fixed beside its own pin, so that the functional trees
# start at the edge where the clock enters.
set root_muxes [dict create]
foreach port {smp_clk cal_clk reg_clk} {
  set bterm [$block findBTerm $port]
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "A0"} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "place: $port drives no root mux"
  }
  dict set root_muxes $port $mux
  place_fixed $mux {*}[inside_pin $bterm]
  puts "place: root mux [$mux getName] fixed at [inside_pin $bterm]"
}

# The sample reset synchronizer sits at the clock entry, one row above the
# smp root mux. Left free, it followed its flag inputs into the north band,
# away from most of its reset pins.
lassign [inside_pin [$block findBTerm smp_clk]] sync_x sync_y
set sync_y [expr {$sync_y + [[[lindex [$block getRows] 0] getBBox] dy] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_clk_rst.u_smp_reset_sync.* [$inst getName]]} {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_fixed $inst [expr {$sync_x + $width / 2.0}] $sync_y
    set sync_x [expr {$sync_x + $width + 1.0}]
  }
}

# ----------------------------------------------------------------------------
# Scan clock feed
# ----------------------------------------------------------------------------

# scan_clk enters beside cal_clk and drives the cal root mux directly, since
# the cal tree is the longest of the three. A buffer at the pin drives two
# repeated branches, north along the west edge to the reg root mux and south
# then east to the smp root mux. The feed is
# built as a clock, fixed and kept out of data repair. Its branches are
# balanced against the trees behind them on the routed layout (eco.tcl).
set scan_bterm [$block findBTerm scan_clk]
set scan_loads {}
foreach iterm [[$scan_bterm getNet] getITerms] {
  lappend scan_loads [$iterm getInst]
}
foreach mux [dict values $root_muxes] {
  if {[[$mux findITerm A1] getNet] ne [$scan_bterm getNet]} {
    error "place: scan_clk does not reach [$mux getName]/A1"
  }
}
if {[llength $scan_loads] != 3} {
  error "place: scan_clk has [llength $scan_loads] loads, not the three root muxes"
}

# Driver of a pin's net after a buffer went in before it
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

insert_buffer -buffer_cell $scan_feed_root_cell -net [[$scan_bterm getNet] getName] \
  -load_pins [list [get_pins [[dict get $root_muxes reg_clk] getName]/A1] \
                   [get_pins [[dict get $root_muxes smp_clk] getName]/A1]] \
  -buffer_name scan_feed_root -net_name scan_feed
set feed_root [driver_of [[dict get $root_muxes reg_clk] findITerm A1]]
lassign [inside_pin $scan_bterm] root_x root_y
place_fixed $feed_root $root_x $root_y
set feed_cells [list $feed_root]

# Repeaters along a path of corner points, the last beside the mux
proc feed_branch {name mux path} {
  global scan_feed_cell scan_feed_spacing feed_cells
  set length 0.0
  set segments {}
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend segments [list $x1 $y1 $x2 $y2 $step]
    set length [expr {$length + $step}]
  }
  set count [expr {max(1, int(ceil($length / $scan_feed_spacing)))}]
  set load [$mux findITerm A1]
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $scan_feed_cell -net [[$load getNet] getName] \
      -load_pins [list [get_pins [$mux getName]/A1]] \
      -buffer_name scan_feed_${name}_$index -net_name scan_feed_${name}_$index
    set cell [driver_of $load]
    set along [expr {$length * $index / $count}]
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2 step
      if {$along <= $step || $segment eq [lindex $segments end]} {
        set fraction [expr {$step > 0 ? min(1.0, $along / $step) : 0.0}]
        place_fixed $cell [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]
        break
      }
      set along [expr {$along - $step}]
    }
    lappend feed_cells $cell
  }
  puts "place: scan feed to [$mux getName] has $count repeaters over [format %.0f $length] um"
}

set reg_mux [dict get $root_muxes reg_clk]
set smp_mux [dict get $root_muxes smp_clk]
lassign [inside_pin [$block findBTerm reg_clk]] reg_x reg_y
lassign [inside_pin [$block findBTerm smp_clk]] smp_x smp_y
feed_branch reg $reg_mux [list $root_x $root_y $root_x [expr {$reg_y - $scan_feed_clearance}]]
feed_branch smp $smp_mux [list $root_x $root_y $root_x $smp_y [expr {$smp_x - $scan_feed_clearance}] $smp_y]

global_connect
foreach cell $feed_cells {
  keep_as_clock $cell
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Bands held by fences in the first global placement: the evaluator, the
# clock and reset cells and the top-level cells below the capture writer's
# rows, the calibration and register units with the unit clock gates above
# the capture band. The placer closes a fence to every cell outside its
# group, and its timing-driven buffers belong to no group, so this pass is
# not timing-driven and the fences are taken away after it.
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] dy] / double($dbu)}]
set writer_low [expr {$core_margin_y + (floor(($south_top - $core_margin_y) / $row_height) - $writer_rows) * $row_height}]
set core_box   [$block getCoreArea]
set core_top   [expr {[$core_box yMax] / double($dbu)}]
set south_units {^u_(evaluator|clk_rst)\.|^[^.]*$}
set north_units {^u_(regs|coef_store|solver|goertzel_bank|normal_eq|cordic|cal_ctrl|capture_rd)\.|^u_[a-z_]+_gate\.}

foreach {name y_low y_high pattern} [list south_band $core_margin_y $writer_low $south_units \
                                           north_band $north_bottom $core_top $north_units] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core_box xMin] [expr {round($y_low * $dbu)}] \
    [$core_box xMax] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED} &&
        [regexp $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts [format "place: %s fence holds %d cells, y %.2f to %.2f" $name [llength [$group getInsts]] $y_low $y_high]
}

set loose {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "place: [llength $loose] movable cells in no fence, such as [lrange $loose 0 4]"
}

global_placement -density $place_density -random_seed $place_seed

foreach name {south_band north_band} {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Each lane feels its pins only through 28 nets, and the placer can put
# whole lanes in each other's slices (lanes 0 to 2 in turn, differently with
# each seed). Every lane is moved sideways by the distance from its median
# cell to the middle of its slice, and placement goes on from there.
set lane_width [expr {$die_width / $lane_count}]
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" &&
      [regexp {^u_evaluator\.g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
dict for {lane cells} $lane_cells {
  set xs [lsort -integer [lmap inst $cells {[$inst getBBox] xMin}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set shift [expr {round(($lane + 0.5) * $lane_width * $dbu) - $median}]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin] + $shift, [$core_box xMin]), [$core_box xMax] - [$box dx])}]
    $inst setLocation $x [$box yMin]
  }
  puts [format "place: lane %d moved %.0f um" $lane [expr {$shift / double($dbu)}]]
}

# Constant nets into the macros stay with their tie cells. Timing-driven
# placement split the shared tie net of the terms macro's BIST inputs with
# inverters, which repair then no longer took for a tie, and one inv_1
# drove 762 um to three pins (1.08 ns of slew at sign-off against 0.595 ns).
set tied_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend tied_nets [$net getName]
        break
      }
    }
  }
}
set_dont_touch [get_nets $tied_nets]
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets $tied_nets]
puts "place: [llength $tied_nets] tie nets into macros kept whole"

# ----------------------------------------------------------------------------
# Capture read registers
# ----------------------------------------------------------------------------

# A capture read takes up to 7.0 ns from B_CLK to B_DOUT at the slow corner.
# Left to the placer, the read registers followed their loads to the top of
# the channels, and the wire and buffers back down to the pin took 1.3 ns
# (run 36). Each register is put level with its own data pin, on the edge
# of its channel region nearest the macro.
set read_moves 0
foreach inst [$block getInsts] {
  if {![string match {u_capture_rd.rd_word*} [$inst getName]]} {
    continue
  }
  # Timing-driven placement may have put a buffer on the way
  set pin ""
  set iterm [$inst findITerm D]
  for {set hop 0} {$hop < 4 && $pin eq ""} {incr hop} {
    set driver [driver_of $iterm]
    if {[[$driver getMaster] isBlock]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $driver} {
          set pin $other
        }
      }
    } else {
      set iterm [$driver findITerm A]
    }
  }
  if {$pin eq ""} {
    error "place: [$inst getName] has no macro pin on D"
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    error "place: [$inst getName] is in no channel region"
  }
  set pin_box    [$pin getBBox]
  set region_box [lindex [[$block findRegion [$group getName]] getBoundaries] 0]
  set box        [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$region_box xMin]), [$region_box xMax] - [$box dx])}]
  set y [expr {min(max($pin_y - [$box dy] / 2, [$region_box yMin]), [$region_box yMax] - [$box dy])}]
  $inst setLocation $x $y
  incr read_moves
}
if {$read_moves != 224} {
  error "place: $read_moves capture read registers found, not 224"
}
puts "place: $read_moves capture read registers put beside their pins"

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# Reset pins behind a synchronizer, or behind a reset port's net, reached
# through buffers and one other gate, its test-mode gate. Gives the pin
# count and centre, the test-mode gate and the buffers, which timing-driven
# placement put in as a chain.
proc reset_tree {sync_cells {start_nets {}}} {
  global dbu
  set front [lmap net $start_nets {list $net 0}]
  foreach inst $sync_cells {
    set out [$inst findITerm Q]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend front [list [$out getNet] 0]
    }
  }
  set x 0.0
  set y 0.0
  set pins 0
  set gates {}
  set buffers {}
  set seen [dict create]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net gated
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $sync_cells $inst] >= 0 ||
            [dict exists $seen [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          dict set seen [$inst getName] 1
          set box [$inst getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          incr pins
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match sg13g2_buf_* $master]} {
          lappend buffers [$inst getName]
        } elseif {!$gated} {
          lappend gates $inst
          set gated 1
        } else {
          continue
        }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] $gated]
          }
        }
      }
    }
    set front $next
  }
  if {$pins == 0 || [llength $gates] != 1} {
    error "reset_tree: [llength $gates] test-mode gates and $pins reset pins behind [[lindex $sync_cells 0] getName]"
  }
  dict create pins $pins x [expr {$x / $pins}] y [expr {$y / $pins}] gate [lindex $gates 0] buffers $buffers
}

proc cells_matching {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Release must reach every cal reset pin within one 10 ns cycle. Placed by
# its clock and flag inputs at the west end, the synchronizer fed its 346
# pins through a chain of 30 buffers that timing-driven placement had put
# in, and the last pin was reached 8.87 ns after the cal edge (run 36). It
# is fixed at the centre of its reset pins instead, with its test-mode gate,
# and the chain is taken out, so that the electrical repair below buffers
# the net afresh from the middle of its loads.
set sync_cells [cells_matching u_clk_rst.u_cal_reset_sync.*]
set tree [reset_tree $sync_cells]
if {[dict get $tree pins] < 300} {
  error "place: only [dict get $tree pins] reset pins found behind u_cal_reset_sync"
}
set sync_x [dict get $tree x]
foreach inst $sync_cells {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_fixed $inst [expr {$sync_x + $width / 2.0}] [dict get $tree y]
  set sync_x [expr {$sync_x + $width + 1.0}]
}
place_fixed [dict get $tree gate] [expr {$sync_x + 5.0}] [dict get $tree y]
if {[llength [dict get $tree buffers]]} {
  remove_buffers [get_cells [dict get $tree buffers]]
}
puts [format "place: cal reset synchronizer fixed at %.0f %.0f, the centre of %d reset pins, %d buffers taken out" \
  [dict get $tree x] [dict get $tree y] [dict get $tree pins] [llength [dict get $tree buffers]]]

# Register-reset flags
# reg_rst_n sets a flag in the cal and smp domains through a reset-sync cell
# and a bit synchronizer each. In the south fence they sat at the middle of
# the south band, so the reset crossed the die from its west pin through 22
# buffers (3.149 ns of its 4.0 ns bound, recovery +0.641 ns in run 53). The
# cal pair is fixed beside the pin, and the smp pair at the west end of the
# south band, the nearest point to the pin that its readers' band has.
lassign [inside_pin [$block findBTerm reg_rst_n]] reset_x reset_y
set flag_places [list \
  cal [expr {$clock_strip + 10.0}] $reset_y \
  smp [expr {$clock_strip + 10.0}] [expr {$writer_low - 2.0 * $row_height}]]
foreach {domain flag_x flag_y} $flag_places {
  set flag_cells [concat [cells_matching u_clk_rst.u_${domain}_reg_event.*] \
                         [cells_matching u_clk_rst.u_${domain}_reg_sync.*]]
  if {[llength $flag_cells] < 4} {
    error "place: [llength $flag_cells] cells in the $domain register-reset flag"
  }
  foreach inst $flag_cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_fixed $inst [expr {$flag_x + $width / 2.0}] $flag_y
    set flag_x [expr {$flag_x + $width + 1.0}]
  }
  puts [format "place: %s register-reset flag, %d cells, fixed from x %.0f at y %.0f" \
    $domain [llength $flag_cells] [expr {$clock_strip + 10.0}] $flag_y]
}

# Buffers that timing-driven placement put on reg_rst_n followed the old
# places. They are taken out with the test-mode gate fixed beside the pin,
# and the electrical repair below buffers the net afresh.
set tree [reset_tree {} [list [[$block findBTerm reg_rst_n] getNet]]]
place_fixed [dict get $tree gate] [expr {$clock_strip + 10.0}] [expr {$reset_y - $row_height}]
if {[llength [dict get $tree buffers]]} {
  remove_buffers [get_cells [dict get $tree buffers]]
}
puts "place: reg_rst_n test-mode gate fixed beside its pin, [llength [dict get $tree buffers]] buffers taken out"

# The sample synchronizer stays at the clock entry, but its test-mode gate
# had been placed far from it, with chains on both sides, and the last pin
# was reached 5.24 ns after the smp edge (run 39). The gate is fixed beside
# the synchronizer and the chains are taken out.
set sync_cells [cells_matching u_clk_rst.u_smp_reset_sync.*]
set tree [reset_tree $sync_cells]
set box [[lindex $sync_cells end] getBBox]
place_fixed [dict get $tree gate] [expr {[$box xMax] / double($dbu) + 5.0}] \
  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
if {[llength [dict get $tree buffers]]} {
  remove_buffers [get_cells [dict get $tree buffers]]
}
puts "place: smp reset net of [dict get $tree pins] reset pins, [llength [dict get $tree buffers]] buffers taken out"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets one buffer beside its pin, so the chip sees one
# known load and drive. scan_mode is under case analysis in both modes, which
# the port buffering skips, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell $port_buffer -net [$scan_mode_net getName] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is under case analysis in the functional mode, and only
# -case_ports gives it a buffer tree to its 16,000 loads
repair_design -case_ports
gather_channel_cells

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The Goertzel engines fill the north band, and their loop paths leave weak
# drivers on long wires, so they are sized and buffered before the tree
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

save_stage place
