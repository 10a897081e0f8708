# ============================================================================
# floorplan.tcl  Outline, macros, channel regions and pins
# ============================================================================

source flow/common.tcl

read_lefs
read_libs
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_top   [expr {$die_height - $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

# The rows decide where the core really ends
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set capture_insts {}
set bins_inst  ""
set terms_inst ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_capture_mem_([0-9]+)[./]} $name -> index]} {
    dict set capture_insts $index $inst
  } elseif {[string match *u_bins_mem* $name]} {
    set bins_inst $inst
  } elseif {[string match *u_terms_mem* $name]} {
    set terms_inst $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}
if {[dict size $capture_insts] != 7 || $bins_inst eq "" || $terms_inst eq ""} {
  error "floorplan: expected seven capture macros, bins and terms, found [dict keys $capture_insts] '$bins_inst' '$terms_inst'"
}

set word_bits [expr {$lane_count * $lane_bits}]
set capture_boxes {}
dict for {index inst} $capture_insts {
  set master [$inst getMaster]
  set width  [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  set centre [expr {$die_width * ($capture_bits * $index + $capture_bits / 2.0) / $word_bits
    + [lindex $capture_shift $index]}]
  set x [expr {round(($centre - $width / 2.0) / $track_x_pitch) * $track_x_pitch}]
  set orient [lindex $capture_orient $index]
  place_macro -macro_name [$inst getName] -location [list $x $capture_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set capture_boxes $index [list $x $capture_y [expr {$x + $width}] [expr {$capture_y + $height}] $orient]
}

foreach {inst x} [list $bins_inst $bins_x $terms_inst $terms_x] {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($core_top - $height) / $track_y_pitch) * $track_y_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $north_orient -exact
  $inst setPlacementStatus FIRM
}

# Rows end a halo away from every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channel regions
# ----------------------------------------------------------------------------

# A channel lies between two neighbouring capture macros, halos excluded. The
# cells on a macro's own pins go into the channel that its pins face.
proc channel_of {index} {
  global capture_orient
  if {[lindex $capture_orient $index] eq "R90"} {
    return [list $index [expr {$index + 1}]]
  }
  return [list [expr {$index - 1}] $index]
}

# Cells within a few stages of one macro's pins, stopping at flip-flops
proc macro_cone {inst depth} {
  set found [dict create]
  set front {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend front [list $net [$iterm isOutputSignal]]
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net downstream
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        if {$downstream && ![$iterm isInputSignal]} {
          continue
        }
        if {!$downstream && ![$iterm isOutputSignal]} {
          continue
        }
        set name [$cell getName]
        if {[dict exists $found $name]} {
          continue
        }
        dict set found $name $cell
        if {[[$cell getMaster] isSequential]} {
          continue
        }
        foreach other [$cell getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {$downstream && [$other isOutputSignal]} {
            lappend next [list $other_net 1]
          } elseif {!$downstream && [$other isInputSignal]} {
            lappend next [list $other_net 0]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set owners [dict create]
dict for {index inst} $capture_insts {
  dict for {name cell} [macro_cone $inst $channel_depth] {
    dict lappend owners $name $index
  }
}

set channel_cells [dict create]
dict for {name indexes} $owners {
  set channels [lsort -unique [lmap index $indexes {channel_of $index}]]
  if {[llength $channels] == 1} {
    dict lappend channel_cells [lindex $channels 0] [$block findInst $name]
  }
}

# Each macro's write and read word gates join its channel, so that each
# gated clock stays beside its 32 registers. Left out, the gates sat in the
# capture writer's rows and above the channel mouths, up to 1,250 um from
# their registers (run 40).
set word_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_capture_(wr|rd)\.g_macro\\?\[([0-9]+)\\?\]\.u_word_gate\.} [$inst getName] -> side index]} {
    dict lappend channel_cells [channel_of $index] $inst
    incr word_gates
  }
}
if {$word_gates != 14} {
  error "floorplan: $word_gates capture word gates found, not 14"
}

set band_low  [lindex $capture_band 0]
set band_high [lindex $capture_band 1]
dict for {channel cells} $channel_cells {
  lassign $channel left right
  set x_low  [expr {[lindex [dict get $capture_boxes $left] 2] + $macro_halo}]
  set x_high [expr {[lindex [dict get $capture_boxes $right] 0] - $macro_halo}]
  set name   channel_${left}_${right}

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round($x_low * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($band_high * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "floorplan: $name holds [llength $cells] cells, x $x_low to $x_high"
}

# ----------------------------------------------------------------------------
# Capture writer
# ----------------------------------------------------------------------------

# The rest of the capture writer (its enable muxes, address counter and
# state) is fenced into the top rows of the south band, so that its address
# and data climb the channels from below. Left free, the placer put it in
# the north band, and its buses came down through the channel mouths, which
# overflowed.
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] dy] / double($dbu)}]
set writer_top [expr {$core_margin_y + floor(([lindex $south_band 1] - $core_margin_y) / $row_height) * $row_height}]
set writer_bottom [expr {$writer_top - $writer_rows * $row_height}]

set writer_cells {}
foreach inst [$block getInsts] {
  if {[string match u_capture_wr.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lappend writer_cells $inst
  }
}
set region [odb::dbRegion_create $block capture_writer]
odb::dbBox_create $region \
  [expr {round($core_margin_x * $dbu)}] [expr {round($writer_bottom * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round($writer_top * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region capture_writer]
foreach cell $writer_cells {
  $group addInst $cell
}
puts "floorplan: capture_writer holds [llength $writer_cells] cells, y $writer_bottom to $writer_top"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# South edge, west to east: per lane its converter bits, then its corrected
# bits, least significant first; the sample clock group between lanes 3 and 4
set lane_width [expr {$die_width / $lane_count}]
set pins_per_lane 28
set south_pitch [expr {floor($south_pin_span / ($pins_per_lane - 1) / $track_x_pitch) * $track_x_pitch}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "adc_data\[[expr {12 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "cor_data\[[expr {16 * $lane + $bit}]\]"
  }
  set centre [expr {($lane + 0.5) * $lane_width}]
  set x [on_grid [expr {$centre - ($pins_per_lane - 1) * $south_pitch / 2.0}] $track_x_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
  }
}
set x [on_grid [expr {$die_width / 2.0 - $south_pitch}] $track_x_pitch]
foreach name {smp_clk smp_clk_valid cor_valid} {
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# West edge, groups from north to south: register interface beside the
# register file, the calibration and scan clocks at mid-height, then the
# scan pins and the sample reset
proc west_group {names top} {
  global pin_layer_west west_pin_pitch track_y_pitch
  set y [on_grid $top $track_y_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - [on_grid $west_pin_pitch $track_y_pitch]}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set register_pins [concat reg_clk reg_rst_n reg_irq \
  [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
west_group $register_pins $west_register_top

# scan_clk enters beside cal_clk, whose tree is the longest of the three
# that it feeds in shift
west_group {cal_stop_req cal_rst_n cal_clk scan_clk cal_stop_ack} $west_clock_top

set scan_pins [concat scan_mode scan_en [bus scan_in 16] [bus scan_out 16]]
west_group $scan_pins $west_scan_top

west_group {smp_rst_n} $west_reset_top

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

save_stage floorplan
