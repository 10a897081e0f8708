# ============================================================================
# eco1.tcl  ECO 1, reset of the solver accumulator's sign
# ============================================================================

source flow/common.tcl

set start $::env(ECO_START)
set out   $build/layout
file mkdir $out $build/final

# ----------------------------------------------------------------------------
# Routed 1.0 database
# ----------------------------------------------------------------------------

read_libs
read_db $start/$top.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
load_modes
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start/$top.spef
}
write_summary $out/summary_before.txt

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Register and its reset, by query
# ----------------------------------------------------------------------------

# The sign bit of the solver's accumulator, accumulator_sign in the patched
# RTL. Its RESET_B is tied high through the constant tree in release 1.0.
set eco_register {u_solver.accumulator[42]}
set eco_module   [lindex [split $eco_register .] 0]

set register ""
foreach inst [$block getInsts] {
  if {[string first "$eco_register\$" [string map {\\ ""} [$inst getName]]] == 0} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "eco: $eco_register matches [llength $register] instances"
}
set reset_pin [$register findITerm RESET_B]
set tie_net [$reset_pin getNet]

# Source of a net through buffers and inverters, with its polarity
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] port $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
  }
  error "eco: no source of [$net getName] within 64 cells"
}

set tie_source [net_source $tie_net]
if {![string match sg13g2_tiehi [[[$block findInst [lindex $tie_source 0]] getMaster] getName]]} {
  error "eco: RESET_B of [$register getName] is not tied high ($tie_source)"
}

# The module's own reset is the source of every RESET_B of its registers
# with an asynchronous reset, which synthesis names ..._P[PN]0...
set module_sources [dict create]
foreach inst [$block getInsts] {
  if {![string match "$eco_module.*" [$inst getName]] || ![regexp {\$_[A-Z]*DFF[A-Z]*_P[PN]0} [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict incr module_sources [net_source [$iterm getNet]]
  }
}
if {[dict size $module_sources] != 1} {
  error "eco: $eco_module has [dict size $module_sources] reset sources: [dict keys $module_sources]"
}
set reset_source [lindex [dict keys $module_sources] 0]
puts "eco: reset of $eco_module from $reset_source"

# The nearest net of that reset tree with room for one more load under the
# Liberty fanout limit of 8
lassign [$register getLocation] register_x register_y
set reset_net ""
set best_distance 1e12
foreach net [$block getNets] {
  set loads 0
  set resets 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
  }
  if {$driver eq "" || $resets == 0 || $loads >= 8} {
    continue
  }
  if {[net_source $net] ne $reset_source} {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set reset_net $net
  }
}
if {$reset_net eq ""} {
  error "eco: no net of the reset tree of $eco_module has room for a load"
}
puts [format "eco: RESET_B of %s from %s to %s, driver %.1f um away" [$register getName] \
  [$tie_net getName] [$reset_net getName] [expr {$best_distance / double([$block getDefUnits])}]]

set reset_pin_path [get_pins "[string map {[ \\[ ] \\]} [$register getName]]/RESET_B"]
report_checks -path_delay max -scene slow -to $reset_pin_path > $out/reset_pin_before.rpt

# ----------------------------------------------------------------------------
# Change and routing
# ----------------------------------------------------------------------------

# Metal only: no cell is added, moved or removed, and the fill stays
global_route -start_incremental

$reset_pin disconnect
$reset_pin connect $reset_net

foreach net [list $tie_net $reset_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: 2 nets routed again"

global_route -end_incremental

file delete $out/stop
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit \
  -droute_stop_file $out/stop \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

check_antennas -report_file $out/antenna.rpt
check_wiring

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells $filler_masters $build/final/$top.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build/final/$top.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_summary $out/summary.txt
report_checks -path_delay max -scene slow -to $reset_pin_path > $out/reset_pin.rpt
report_checks -path_delay min -scene fast -to $reset_pin_path >> $out/reset_pin.rpt
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Cells added, removed, resized or moved against the start
set changes [open $out/changes.txt w]
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $cells_before $name]} {
    puts $changes "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    puts $changes "resized $name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation]} {
    puts $changes "moved $name $location [$inst getLocation]"
  }
}
dict for {name value} $cells_before {
  if {![dict exists $seen $name]} {
    puts $changes "removed $name [lindex $value 0]"
  }
}
puts $changes "reconnected [$register getName] RESET_B [$tie_net getName] -> [$reset_net getName]"
close $changes
