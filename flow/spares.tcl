# ============================================================================
# spares.tcl  Spare-cell clusters for metal-only changes
# ============================================================================

source flow/common.tcl

open_stage pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macros with their halos, and every cell already fixed
set keep_out {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Channel mouths: the gaps between neighbouring capture macros, above and
# below the capture band
set capture_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_capture_mem_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend capture_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set capture_boxes [lsort -integer -index 0 $capture_boxes]
set reach [expr {round(($macro_halo + $spare_mouth_depth) * $dbu)}]
foreach west [lrange $capture_boxes 0 end-1] east [lrange $capture_boxes 1 end] {
  lappend keep_out [list [lindex $west 2] [expr {[lindex $west 1] - $reach}] \
                         [lindex $east 0] [expr {[lindex $west 3] + $reach}]]
}
puts "spares: [expr {[llength $capture_boxes] - 1}] channel mouths kept clear"

proc clear_of_keep_out {x1 y1 x2 y2 {boxes ""}} {
  global keep_out
  if {$boxes eq ""} {
    set boxes $keep_out
  }
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

set core_box    [$block getCoreArea]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top    [expr {[$core_box yMax] / double($dbu)}]
set column_pitch [expr {$die_width / $spare_columns}]
set south_pitch  [expr {([lindex $south_band 1] - $core_bottom) / $spare_south_rows}]
set north_pitch  [expr {($core_top - [lindex $north_band 0]) / $spare_north_rows}]

set points {}
for {set row 0} {$row < $spare_south_rows + $spare_north_rows} {incr row} {
  if {$row < $spare_south_rows} {
    set y [expr {$core_bottom + ($row + 0.5) * $south_pitch}]
  } else {
    set y [expr {[lindex $north_band 0] + ($row - $spare_south_rows + 0.5) * $north_pitch}]
  }
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend points [format "r%dc%02d" $row $column] [expr {($column + 0.5) * $column_pitch}] $y
  }
}
puts [format "spares: grid of %d x %d points, pitch %.2f um across, %.2f um south, %.2f um north" \
  $spare_columns [expr {$spare_south_rows + $spare_north_rows}] $column_pitch $south_pitch $north_pitch]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[lindex $rows 0] getBBox]
set row_height [$row_height dy]

# Each row of a cluster with its tie cells, as {name master} pairs
proc with_ties {cells} {
  global spare_tie spare_tie_fanout db
  set inputs 0
  foreach {name master} $cells {
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  return [list $cells [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]]
}

proc row_width {cells ties} {
  global db spare_tie
  set width [expr {$ties * [[$db findMaster $spare_tie] getWidth]}]
  foreach {name master} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  return $width
}

lassign [with_ties $spare_lower_row] lower_cells lower_ties
lassign [with_ties $spare_upper_row] upper_cells upper_ties
set cluster_width [expr {max([row_width $lower_cells $lower_ties], [row_width $upper_cells $upper_ties])}]

# Rows are cut at the macros, so a row is looked up by its height and span
proc row_at {y left right} {
  global rows
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $left && [$box xMax] >= $right} {
      return $row
    }
  }
  return ""
}

# The two rows and the left edge of a free cluster box near a point, on the
# site grid, or an empty list
proc find_spot {x y} {
  global dbu rows site_width row_height cluster_width spare_search_x spare_search_y
  set search_x [expr {round($spare_search_x * $dbu)}]
  set search_y [expr {round($spare_search_y * $dbu)}]
  set best {}
  set best_distance {}
  set window_x1 [expr {round($x * $dbu) - $search_x - $cluster_width}]
  set window_x2 [expr {round($x * $dbu) + $search_x + $cluster_width}]
  set window_y1 [expr {round($y * $dbu) - $search_y - 2 * $row_height}]
  set window_y2 [expr {round($y * $dbu) + $search_y + 2 * $row_height}]
  set nearby [list [list 0 0 0 0]]
  foreach box $::keep_out {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $window_x2 && $bx2 > $window_x1 && $by1 < $window_y2 && $by2 > $window_y1} {
      lappend nearby $box
    }
  }
  foreach lower $rows {
    set box [$lower getBBox]
    set low [$box yMin]
    if {abs($low + $row_height - round($y * $dbu)) > $search_y} {
      continue
    }
    set start [expr {round($x * $dbu) - $cluster_width / 2}]
    for {set step 0} {$step <= $search_x} {incr step $site_width} {
      foreach sign {1 -1} {
        set left [expr {[$box xMin] + ((($start + $sign * $step) - [$box xMin]) / $site_width) * $site_width}]
        set right [expr {$left + $cluster_width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set upper [row_at [expr {$low + $row_height}] $left $right]
        if {$upper eq "" || ![clear_of_keep_out $left $low $right [expr {$low + 2 * $row_height}] $nearby]} {
          continue
        }
        set distance [expr {abs($left + $cluster_width / 2 - round($x * $dbu)) + abs($low + $row_height - round($y * $dbu))}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $left $lower $upper]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Cells of one row, abutted from the left, with their inputs on the ties
proc place_row {cluster cells ties first_tie left row} {
  global block db spare_tie spare_tie_fanout keep_out
  set box [$row getBBox]
  set x $left
  set inputs {}
  foreach {name master} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    set number [expr {$first_tie + $tie}]
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$number]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    set net [odb::dbNet_create $block spare_${cluster}_low_$number]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  lappend keep_out [list $left [$box yMin] $x [$box yMax]]
}

set placed 0
set dropped {}
foreach {cluster x y} $points {
  set spot [find_spot $x $y]
  if {$spot eq ""} {
    lappend dropped $cluster
    continue
  }
  lassign $spot left lower upper
  place_row $cluster $lower_cells $lower_ties 0 $left $lower
  place_row $cluster $upper_cells $upper_ties $lower_ties $left $upper
  incr placed
}

global_connect

# Held out of every repair, so that the timer's and the placer's rebuffering
# never splits a tie net or resizes a spare
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      }
    }
  }
}
puts [format "spares: %d clusters of %d cells, %.1f um2, dropped at %s" \
  $placed $count $area [expr {[llength $dropped] ? [join $dropped ", "] : "no grid point"}]]

save_stage spares
