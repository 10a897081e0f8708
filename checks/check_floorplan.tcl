# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ============================================================================

# Run by OpenROAD on a DEF: CHECK_DEF=build/.../taimen_hdc.def. Exit 0 when
# every rule holds, 1 when one fails, 2 when the check could not run.

set problems 0
proc fail {topic message} {
  global problems
  incr problems
  puts "FAIL $topic: $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {box outer} {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}
}

proc box_um {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc run_check {} {
  global dbu
  foreach name [info globals] {
    global $name
  }

  if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "no readable DEF in CHECK_DEF"
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "the DEF gave no design"
  }
  set dbu [$block getDefUnits]
  set tolerance 1.0

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------

  lassign [box_um [$block getDieArea]] x1 y1 x2 y2
  if {abs($x2 - $x1 - $die_width) > $tolerance || abs($y2 - $y1 - $die_height) > $tolerance} {
    fail outline "die is [expr {$x2 - $x1}] x [expr {$y2 - $y1}] um, plan $die_width x $die_height"
  }
  set core [box_um [$block getCoreArea]]
  set core_top [lindex $core 3]

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  set macros {}
  set capture {}
  set north {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[regexp {^u_capture_mem_([0-9]+)[./]} $name -> index]} {
      dict set capture $index $inst
    } elseif {[string match *u_bins_mem* $name] || [string match *u_terms_mem* $name]} {
      lappend north $inst
    } else {
      fail macros "$name is not in the plan"
    }
  }
  if {[lsort -integer [dict keys $capture]] ne {0 1 2 3 4 5 6}} {
    fail macros "capture macros found: [lsort -integer [dict keys $capture]], plan 0 to 6"
  }
  if {[llength $north] != 2} {
    fail macros "[llength $north] bins and terms macros, plan 2"
  }

  set word_bits [expr {$lane_count * $lane_bits}]
  dict for {index inst} $capture {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set plan   [lindex $capture_orient $index]
    if {$orient ne $plan} {
      fail orientation "$name is $orient, plan $plan (pins facing its channel)"
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2.0}]
    set planned [expr {$die_width * ($capture_bits * $index + $capture_bits / 2.0) / $word_bits
      + [lindex $capture_shift $index]}]
    if {abs($centre - $planned) > $tolerance} {
      fail position "$name centre at x $centre, plan $planned over its lanes"
    }
    if {$y1 < [lindex $capture_band 0] || $y2 > [lindex $capture_band 1]} {
      fail position "$name spans y $y1 to $y2, outside the capture band $capture_band"
    }
  }
  foreach inst $north {
    set name [$inst getName]
    if {[$inst getOrient] ne $north_orient} {
      fail orientation "$name is [$inst getOrient], plan $north_orient (pins facing south)"
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$core_top - $y2 > 3.78 || $y1 < [lindex $north_band 0]} {
      fail position "$name spans y $y1 to $y2, plan against the north edge at $core_top"
    }
  }

  # --------------------------------------------------------------------------
  # Cells: placement, halos, scan flip-flops
  # --------------------------------------------------------------------------

  set halos {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend halos [list [$inst getName] [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
      [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]]
  }

  set unplaced 0
  set in_halo 0
  set plain 0
  set scan 0
  set spare_flops [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {[regexp {^spare_(r[0-9]+c[0-9]+)_flop_(smp|cal|reg)$} [$inst getName] -> cluster domain]} {
      dict lappend spare_flops $cluster $domain
    } elseif {[dict exists $scan_map $master_name]} {
      incr plain
      if {$plain <= 5} {
        fail "scan flop" "[$inst getName] is still $master_name"
      }
    } elseif {$master_name in [dict values $scan_map]} {
      incr scan
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL" || ![reaches_port $enable $scan_enable_port]} {
        fail "scan flop" "[$inst getName] has SCE off $scan_enable_port"
      }
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    set box [box_um [$inst getBBox]]
    lappend cells [list $inst $box]
    foreach halo $halos {
      if {[overlaps $box [lindex $halo 1]]} {
        incr in_halo
        if {$in_halo <= 5} {
          fail halo "[$inst getName] lies within $macro_halo um of [lindex $halo 0]"
        }
      }
    }
  }
  if {$plain > 5} {
    fail "scan flop" "$plain plain flip-flops in all"
  }

  # Spare flip-flops stay off the chains, one of each domain a cluster
  dict for {cluster domains} $spare_flops {
    if {[lsort $domains] ne {cal reg smp}} {
      fail spare "cluster $cluster holds spare flip-flops of [join $domains {, }]"
    }
  }
  if {$in_halo > 5} {
    fail halo "$in_halo cells in halos in all"
  }
  if {$unplaced} {
    fail placement "$unplaced cells are not placed"
  }
  puts "scan flip-flops: $scan"

  # --------------------------------------------------------------------------
  # Channel and capture writer regions
  # --------------------------------------------------------------------------

  set regions [$block getRegions]
  set channels 0
  set writers 0
  foreach region $regions {
    set name [$region getName]
    if {[regexp {^channel_([0-9]+)_([0-9]+)$} $name -> left right]} {
      incr channels
      set band $capture_band
    } elseif {$name eq "capture_writer"} {
      incr writers
      set band $south_band
    } else {
      fail region "$name is not in the plan"
      continue
    }
    set boxes [lmap rect [$region getBoundaries] {box_um $rect}]
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      fail region "$name is [$region getRegionType], plan EXCLUSIVE"
    }
    foreach box $boxes {
      if {[lindex $box 1] < [lindex $band 0] || [lindex $box 3] > [lindex $band 1]} {
        fail region "$name spans y [lindex $box 1] to [lindex $box 3], outside its band $band"
      }
      foreach halo $halos {
        if {[overlaps $box [lindex $halo 1]]} {
          fail region "$name overlaps the halo of [lindex $halo 0]"
        }
      }
    }
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set box [box_um [$inst getBBox]]
        set within 0
        foreach outer $boxes {
          if {[inside $box $outer]} {
            set within 1
          }
        }
        if {!$within} {
          fail region "[$inst getName] of $name lies outside it"
        }
      }
    }
    if {!$members} {
      fail region "$name holds no cells"
    }
    set strangers 0
    foreach cell $cells {
      lassign $cell inst box
      set group [$inst getGroup]
      if {$group ne "NULL" && [[$group getRegion] getName] eq $name} {
        continue
      }
      foreach outer $boxes {
        if {[overlaps $box $outer]} {
          incr strangers
        }
      }
    }
    if {$strangers} {
      fail region "$strangers cells outside its group lie in $name"
    }
  }
  if {$channels != 6} {
    fail region "$channels channel regions, plan 6"
  }
  if {$writers != 1} {
    fail region "$writers capture writer regions, plan 1"
  }
  set loose 0
  foreach cell $cells {
    set inst [lindex $cell 0]
    if {[string match u_capture_wr.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      incr loose
    }
  }
  if {$loose} {
    fail region "$loose cells of the capture writer belong to no region"
  }

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  set expected {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend expected "adc_data\[[expr {12 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend expected "cor_data\[[expr {16 * $lane + $bit}]\]"
    }
    if {$lane == 3} {
      lappend expected smp_clk smp_clk_valid cor_valid
    }
  }

  set south {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail pins "$name has no pin"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      set low   [[[$block getTech] findLayer $min_signal_layer] getRoutingLevel]
      set high  [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        fail layer "$name is on $layer, outside $min_signal_layer to $max_signal_layer"
      }
      lassign [box_um $box] x1 y1 x2 y2
    }
    if {$name in $expected} {
      if {$y1 > $tolerance} {
        fail "south edge" "$name is not on the south edge (y $y1)"
      }
      lappend south [list $name [expr {($x1 + $x2) / 2.0}]]
    } elseif {$x1 > $tolerance} {
      fail "west edge" "$name is not on the west edge (x $x1, y $y1)"
    }
  }
  set order [lmap item [lsort -real -index 1 $south] {lindex $item 0}]
  if {$order ne $expected} {
    set at 0
    while {[lindex $order $at] eq [lindex $expected $at]} {
      incr at
    }
    fail "south order" "position $at holds [lindex $order $at], plan [lindex $expected $at]"
  }

  # --------------------------------------------------------------------------
  # Routing layers and band use
  # --------------------------------------------------------------------------

  if {$signal_layers ne "Metal1-Metal5" || $max_signal_layer ne "Metal5" || $min_signal_layer ne "Metal1"} {
    fail layer "settings route signals on $signal_layers, plan Metal1-Metal5"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      fail layer "signal net [$net getName] is already routed; this check reads a placement"
      break
    }
  }

  foreach {band range} [list south $south_band capture $capture_band north $north_band] {
    lassign $range low high
    set rows 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x1 y1 x2 y2
      set middle [expr {($y1 + $y2) / 2.0}]
      if {$middle >= $low && $middle < $high} {
        set rows [expr {$rows + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    set area 0.0
    foreach cell $cells {
      lassign [lindex $cell 1] x1 y1 x2 y2
      set middle [expr {($y1 + $y2) / 2.0}]
      if {$middle >= $low && $middle < $high} {
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    if {$rows <= 0.0} {
      fail utilization "band $band has no rows"
      continue
    }
    set use [expr {$area / $rows}]
    puts [format "band %-8s use %5.1f %%" $band [expr {100.0 * $use}]]
    if {$use > $band_util_max} {
      fail utilization [format "band %s is %.1f %% full, limit %.1f %%" $band [expr {100 * $use}] [expr {100 * $band_util_max}]]
    }
  }
}

# An enable net reaches the port straight or through buffers and inverters
proc reaches_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

if {[catch {source flow/settings.tcl} message] || [catch run_check message]} {
  puts "ERROR check_floorplan: $message"
  exit 2
}
if {$problems} {
  puts "FLOORPLAN CHECK FAIL: $problems problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
