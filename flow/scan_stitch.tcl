# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/common.tcl

open_stage place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   $build/scan_stitch
file mkdir $out

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a clock pin through gates and buffers to a root mux
proc clock_domain {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_clk_rst\.u_(smp|cal|reg)_clock_mux\.} $name -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan_stitch: no clock root found for [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage is always followed in its chain by its own
# second stage, so no chain ends on it and its output gains no new load
set follower [dict create]
foreach domain [dict keys $flops] {
  foreach inst [dict get $flops $domain] {
    if {![regexp {\.meta(\$|_reg|\[|$)} [$inst getName]]} {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    set second ""
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
        set second $load
      }
    }
    if {$second eq ""} {
      error "scan_stitch: synchronizer stage [$inst getName] has no second stage"
    }
    dict set follower $inst $second
  }
}
set followers [dict values $follower]
puts "scan_stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set chain_count $scan_chain_count
set total 0
foreach domain [dict keys $flops] {
  incr total [llength [dict get $flops $domain]]
}

# Largest remainder, at least one chain a domain
set shares {}
set given 0
foreach domain [dict keys $flops] {
  set exact [expr {double($chain_count) * [llength [dict get $flops $domain]] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $domain $whole
  lappend remainders [list $domain [expr {$exact - $whole}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  error "scan_stitch: $given chains shared out, not $chain_count"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Columns of this width, each walked up and down in turn
set column_width [expr {int($scan_column_width * $dbu)}]

proc serpentine {units direction} {
  global column_width
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend keyed [list [expr {$x / $column_width}] $y $unit]
  }
  set order {}
  set columns [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$direction eq "west"} {
    set columns [lreverse $columns]
  }
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# The scan pins are on the west edge. Each chain takes a slab of its
# domain's flops by height, runs east through the lower half and comes back
# west through the upper, so both of its ends lie near the pins.
set chains {}
foreach domain [lsort [dict keys $flops]] {
  set units {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $followers} {
      continue
    }
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set units [lmap entry [lsort -integer -index 0 [lmap unit $units {
    list [lindex [centre [lindex $unit 0]] 1] $unit
  }]] {lindex $entry 1}]

  set count [dict get $shares $domain]
  set size  [llength $units]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last  [expr {($index + 1) * $size / $count - 1}]
    set slab  [lrange $units $first $last]
    set half  [expr {[llength $slab] / 2}]
    set order [concat [serpentine [lrange $slab 0 [expr {$half - 1}]] east] \
                      [serpentine [lrange $slab $half end] west]]
    set members {}
    foreach unit $order {
      lappend members {*}$unit
    }
    lappend chains [list $domain $members]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# A scan pin meets one buffer beside it, as the functional pins do
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
proc port_buffer {port name} {
  global block buffer_master core
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan_in is read by nothing in the netlist and scan_out is tied low
set chain_file [open $out/chains.txt w]
puts $chain_file "# Scan chains of taimen_hdc, shift order from scan_in to scan_out"
puts $chain_file "# Written by flow/scan_stitch.tcl"
puts $chain_file "# chain domain length scan_in scan_out, then one flip-flop a line"

set index 0
set wire 0.0
foreach chain $chains {
  lassign $chain domain members
  set in_name  "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"

  set in_port [port_net $in_name]
  set in_net  [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_name]
    $in_port connect $in_net
  }

  set in_buffer [port_buffer $in_port "scan_in_port_buffer_$index"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm X] connect $previous

  set last_place ""
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
    set place [centre $inst]
    if {$last_place ne ""} {
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }

  set out_port [port_net $out_name]
  set tie_net  [$out_port getNet]
  $out_port disconnect
  set out_buffer [port_buffer $out_port "scan_out_port_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$out_buffer findITerm X] connect $out_net
  $out_port connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_file "chain $index $domain [llength $members] $in_name $out_name"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan_stitch: chain $index $domain [llength $members] flip-flops"
  incr index
}
close $chain_file

# Timing repair removed five of the port buffers as needless, which left
# their ports on logic
foreach inst [$block getInsts] {
  if {[string match scan_*_port_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts [format "scan_stitch: %d chains, %.0f um of flop-to-flop distance" $index [expr {$wire / $dbu}]]

# ----------------------------------------------------------------------------
# Checks on the stitched netlist
# ----------------------------------------------------------------------------

set looped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr looped
  }
}
if {$looped} {
  error "scan_stitch: $looped flip-flops still shift into themselves"
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# scan_en must reach its loads through a tree
set enable_net [$block findNet $scan_enable_port]
set enable_loads [llength [$enable_net getITerms]]
puts "scan_stitch: scan_en drives $enable_loads pins directly"
if {$enable_loads > 8} {
  error "scan_stitch: scan_en has no buffer tree ($enable_loads loads)"
}

# The tree's first buffer is kept. Repair after the clock trees took it out
# and left the pin on four flip-flops and two inverters 600 um away.
foreach iterm [$enable_net getITerms] {
  [$iterm getInst] setDoNotTouch 1
}

save_stage scan_stitch
