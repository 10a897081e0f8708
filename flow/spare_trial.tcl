# ============================================================================
# spare_trial.tcl  Metal-only trial wiring one spare of each kind
# ============================================================================

source flow/common.tcl

set start $::env(SPARE_TRIAL_START)
set out   $build/layout
file mkdir $out $build/final

# ----------------------------------------------------------------------------
# Routed database with its spares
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
set dbu   [$block getDefUnits]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Net and cell queries
# ----------------------------------------------------------------------------

proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  list $driver $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Half perimeter of cell centres, um
proc span {points} {
  global dbu
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Wire a spare adds to a net, as growth of its bounding box, and the box
# after. A net that merely passes the cluster costs nothing either.
proc added_wire {spare net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend points {*}[centre [$iterm getInst]]
    }
  }
  set after [span [concat $points [centre $spare]]]
  list [expr {$after - [span $points]}] $after
}

# Wire added by a spare in series
proc split_wire {spare net} {
  lassign [net_ends $net] driver loads
  set points {}
  foreach iterm $loads {
    lappend points {*}[centre [$iterm getInst]]
  }
  set before [span [concat $points [centre [$driver getInst]]]]
  set after [expr {[span [concat [centre [$driver getInst]] [centre $spare]]] +
                   [span [concat $points [centre $spare]]]}]
  list [expr {$after - $before}] $after
}

# Worst slack through a net's driver, all scenes
proc driver_slack {net} {
  set pin [sta::db_to_sta_pin [lindex [net_ends $net] 0]]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

# Worst path through a net's driver launched and caught in one domain. A
# net into a domain's D pins may still come from another, such as the
# coefficient store's into the lanes.
proc within_domain {net domain} {
  set pin [sta::db_to_sta_pin [lindex [net_ends $net] 0]]
  set path [lindex [find_timing_paths -through $pin -path_delay max -scene slow] 0]
  if {$path eq ""} {
    return 0
  }
  expr {[get_name [get_property $path startpoint_clock]] eq "${domain}_clk" &&
        [get_name [get_property $path endpoint_clock]] eq "${domain}_clk"}
}

# Source through buffers and inverters, with polarity
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [lindex [net_ends $net] 0]
    if {$driver eq ""} {
      return [list [$net getName] port $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
  }
  error "spare trial: no source of [$net getName] within 64 cells"
}

# ----------------------------------------------------------------------------
# Register domains, functional mode
# ----------------------------------------------------------------------------

set domains {smp cal reg}
set_mode func
set clocked [dict create]
foreach domain $domains {
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    dict lappend clocked [[[sta::sta_to_db_pin $pin] getInst] getName] $domain
  }
}

# Registers on more than one clock belong to none
set domain_of [dict create]
dict for {name clocks} $clocked {
  if {[llength [lsort -unique $clocks]] == 1} {
    dict set domain_of $name [lindex $clocks 0]
  }
}

proc register_domain {iterm} {
  global domain_of
  set name [[$iterm getInst] getName]
  if {[dict exists $domain_of $name]} {
    return [dict get $domain_of $name]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock leaves with room under the fanout limit
# ----------------------------------------------------------------------------

# Clock gate between a leaf and its root
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [lindex [net_ends $net] 0]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set fanout_limit 8
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lassign [net_ends $net] driver loads
  if {$driver eq "" || ![llength $loads] || [llength $loads] >= $fanout_limit ||
      ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sink_domains {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set sink_domains mixed
      break
    }
    lappend sink_domains [register_domain $iterm]
  }
  set sink_domains [lsort -unique $sink_domains]
  if {[llength $sink_domains] == 1 && $sink_domains in $domains} {
    dict lappend leaves $sink_domains [list $net [behind_gate $net]]
  }
}

# ----------------------------------------------------------------------------
# Reset nets with room under the fanout limit
# ----------------------------------------------------------------------------

# Domain reset: the source most RESET_B pins share, ties aside
set reset_nets [dict create]
foreach domain $domains {
  set sources [dict create]
  set nets [dict create]
  dict for {name register} $domain_of {
    if {$register ne $domain} {
      continue
    }
    set iterm [[$block findInst $name] findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list $net [net_source $net]]
    }
    dict incr sources [lindex [dict get $nets [$net getName]] 1]
  }
  set reset_source ""
  dict for {source count} $sources {
    set tie [$block findInst [lindex $source 0]]
    if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      continue
    }
    if {$reset_source eq "" || $count > [dict get $sources $reset_source]} {
      set reset_source $source
    }
  }
  puts "spare trial: $domain reset from $reset_source, [dict get $sources $reset_source] registers"
  dict for {name entry} $nets {
    lassign $entry net source
    if {$source eq $reset_source && ![$net isDoNotTouch] &&
        [llength [lindex [net_ends $net] 1]] < $fanout_limit} {
      dict lappend reset_nets $domain $net
    }
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r[0-9]+c[0-9]+)_buf$} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
puts "spare trial: [llength $clusters] clusters"

proc nearest {spare nets} {
  set ranked {}
  foreach net $nets {
    lappend ranked [list $net {*}[added_wire $spare $net]]
  }
  lrange [lindex [lsort -real -index 1 [lsort -real -index 2 $ranked]] 0] 0 1
}

# Each domain's flop goes to the cluster with the least clock and reset
# wire, and that domain's logic cells to the same cluster. A gated leaf
# only ticks while its gate is open, so an ungated one is taken within
# 200 um; the few smp registers with a reset lie far from the ungated trunk.
set ungated_limit 200.0
set cluster_of [dict create]
set leaf_of [dict create]
foreach domain $domains {
  set best ""
  foreach gated {0 1} {
    set nets {}
    foreach leaf [dict get $leaves $domain] {
      if {[lindex $leaf 1] == $gated} {
        lappend nets [lindex $leaf 0]
      }
    }
    foreach cluster $clusters {
      set flop [$block findInst spare_${cluster}_flop_$domain]
      lassign [nearest $flop $nets] leaf leaf_distance
      if {$leaf eq ""} {
        break
      }
      set reset_distance [lindex [nearest $flop [dict get $reset_nets $domain]] 1]
      set score [expr {$leaf_distance + $reset_distance}]
      if {$best eq "" || $score < [lindex $best 4]} {
        set best [list $cluster $leaf $leaf_distance $reset_distance $score $gated]
      }
    }
    if {$best ne "" && [lindex $best 4] <= $ungated_limit} {
      break
    }
  }
  if {$best eq ""} {
    error "spare trial: no leaf of the $domain tree has room for a sink"
  }
  lassign $best cluster leaf leaf_distance reset_distance score gated
  dict set cluster_of $domain $cluster
  dict set leaf_of $domain $leaf
  puts [format "spare trial: %s flop from cluster %s, %s leaf %s, %.1f um of clock and %.1f um of reset wire" \
    $domain $cluster [expr {$gated ? "gated" : "ungated"}] [$leaf getName] $leaf_distance $reset_distance]
}

# ----------------------------------------------------------------------------
# Signal nets of each domain
# ----------------------------------------------------------------------------

# A net belongs to a domain when a register of it drives the net, or when
# logic drives it into the D pins of that domain alone. Clocks, resets,
# scan enables, ties, ports, macros and the spares' own nets are left out.
set signal_nets [dict create]
set qualified [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
      [llength [$net getBTerms]] || [string match spare_* [$net getName]]} {
    continue
  }
  lassign [net_ends $net] driver loads
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isBlock] || [string match sg13g2_tie* [$driver_master getName]]} {
    continue
  }
  set kind logic
  set domain ""
  if {[register_domain $driver] ne "" && [[$driver getMTerm] getName] eq "Q"} {
    set kind register
    set domain [register_domain $driver]
  }
  set load_domains {}
  set usable 1
  foreach iterm $loads {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock] || $pin in {CLK RESET_B SCE SE GATE}} {
      set usable 0
      break
    }
    if {$pin eq "D" && [register_domain $iterm] ne ""} {
      lappend load_domains [register_domain $iterm]
    }
  }
  set load_domains [lsort -unique $load_domains]
  if {!$usable} {
    continue
  }
  if {$kind eq "logic"} {
    if {[llength $load_domains] != 1} {
      continue
    }
    set domain $load_domains
  } elseif {[llength $load_domains] > 1 || ($load_domains ne "" && $load_domains ne $domain)} {
    continue
  }
  lassign [centre [$driver getInst]] x y
  set entry [list $net $kind [llength $loads] $x $y]
  dict lappend signal_nets $domain $entry
  dict set qualified [$net getName] $entry
}
foreach domain $domains {
  puts "spare trial: [llength [dict get $signal_nets $domain]] signal nets of $domain"
}

# ----------------------------------------------------------------------------
# Choice of nets
# ----------------------------------------------------------------------------

# Setup slack of 1 ns through a net's driver leaves room for one more load
# or a cell in series. A flop's D taken away from its own leaf needs 0.3 ns
# of hold to spare, since its clock may come later than its neighbours'.
set setup_spare 1.0
set hold_spare  0.3
set room [expr {$fanout_limit - 1}]
set search_radius 150.0
set used [dict create]

proc pick_net {spare domain kinds max_loads hold {cost added_wire}} {
  global signal_nets used dbu search_radius setup_spare
  lassign [centre $spare] x y
  set window [expr {$search_radius * $dbu}]
  set ranked {}
  foreach entry [dict get $signal_nets $domain] {
    lassign $entry net kind loads net_x net_y
    if {$kind ni $kinds || $loads > $max_loads || [dict exists $used [$net getName]] ||
        abs($net_x - $x) + abs($net_y - $y) > $window} {
      continue
    }
    lappend ranked [list $net {*}[{*}$cost $spare $net]]
  }
  foreach entry [lsort -real -index 1 [lsort -real -index 2 $ranked]] {
    lassign $entry net distance
    lassign [driver_slack $net] setup_slack hold_slack
    if {$setup_slack >= $setup_spare && $hold_slack >= $hold && [within_domain $net $domain]} {
      dict set used [$net getName] 1
      return [list $net $distance $setup_slack $hold_slack]
    }
  }
  error "spare trial: no $domain net with slack within $search_radius um of [$spare getName]"
}

proc pick_from {spare nets} {
  global used
  set free {}
  foreach net $nets {
    if {![dict exists $used [$net getName]]} {
      lappend free $net
    }
  }
  set best [nearest $spare $free]
  if {$best eq ""} {
    error "spare trial: no net left for [$spare getName]"
  }
  dict set used [[lindex $best 0] getName] 1
  concat $best [driver_slack [lindex $best 0]]
}

# Plan: spare, pin, domain, net, added wire, slack before
set plan {}

# Flops. D is taken from a register on the same leaf where one has room,
# so that the spare shares its hold.
foreach domain $domains {
  set cluster [dict get $cluster_of $domain]
  set flop [$block findInst spare_${cluster}_flop_$domain]
  set leaf [dict get $leaf_of $domain]
  dict set used [$leaf getName] 1
  lappend plan [concat [list $flop CLK $domain $leaf [lindex [added_wire $flop $leaf] 0]] [driver_slack $leaf]]
  lappend plan [concat [list $flop RESET_B $domain] [pick_from $flop [dict get $reset_nets $domain]]]

  set siblings {}
  foreach iterm [lindex [net_ends $leaf] 1] {
    set data [[$iterm getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set net [$data getNet]
    if {![dict exists $qualified [$net getName]] || [dict exists $used [$net getName]] ||
        [lindex [dict get $qualified [$net getName]] 2] >= $fanout_limit} {
      continue
    }
    lassign [driver_slack $net] setup_slack hold_slack
    if {$setup_slack >= $setup_spare && $hold_slack >= 0 && [within_domain $net $domain]} {
      lappend siblings $net
    }
  }
  if {[llength $siblings]} {
    lappend plan [concat [list $flop D $domain] [pick_from $flop $siblings]]
  } else {
    lappend plan [concat [list $flop D $domain] [pick_net $flop $domain logic $room $hold_spare]]
  }
}

# Logic cells, each in the domain of its likely fix
set gate_domains {
  nand_0 cal
  nor_0  cal
  andor  cal
  mux    reg
  xor    smp
}
foreach {cell domain} $gate_domains {
  set spare [$block findInst spare_[dict get $cluster_of $domain]_$cell]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend plan [concat [list $spare [[$iterm getMTerm] getName] $domain] \
        [pick_net $spare $domain {logic register} $room -1e30]]
    }
  }
}

# Cells in series. An inv_1 drives four loads at most.
set buffer [$block findInst spare_[dict get $cluster_of smp]_buf]
set insertions [list [concat [list $buffer smp] [pick_net $buffer smp {logic register} $fanout_limit -1e30 split_wire]]]
set first_inverter [$block findInst spare_[dict get $cluster_of cal]_inv_0]
set second_inverter [$block findInst spare_[dict get $cluster_of cal]_inv_1]
lappend insertions [concat [list [list $first_inverter $second_inverter] cal] \
  [pick_net $first_inverter cal {logic register} 4 -1e30 split_wire]]

foreach entry $plan {
  lassign $entry spare pin domain net distance setup_slack hold_slack
  puts [format "spare trial: %s/%s <- %s (%s, %.1f um, slack %.3f / %.3f ns)" \
    [$spare getName] $pin [$net getName] $domain $distance $setup_slack $hold_slack]
}
foreach entry $insertions {
  lassign $entry spares domain net distance setup_slack hold_slack
  set names {}
  foreach spare $spares {
    lappend names [$spare getName]
  }
  puts [format "spare trial: %s into %s (%s, %.1f um, slack %.3f / %.3f ns)" \
    [join $names " + "] [$net getName] $domain $distance $setup_slack $hold_slack]
}

# ----------------------------------------------------------------------------
# Router and antenna faults of the start
# ----------------------------------------------------------------------------

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Faults already in the start
file delete $out/drc_start.rpt
detailed_route -check_only -output_drc $out/drc_start.rpt
set start_violations [violation_count $out/drc_start.rpt]
set start_antennas [check_antennas -report_file $out/antenna_start.rpt]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# Metal only: no cell added, removed, moved or resized, fill untouched
global_route -start_incremental

set touched [dict create]
set connections {}

# The spares and their tie nets are marked do-not-touch, which refuses any
# change of their pins (ODB-0369). The mark comes off what is rewired here
# and goes back on once the change stands.
proc rewire {iterm net domain} {
  global touched connections
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    set old_name [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  lappend connections [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $domain $old_name [$net getName]]
}

foreach entry $plan {
  lassign $entry spare pin domain net
  rewire [$spare findITerm $pin] $net $domain
}

# Driver, spares on nets of their own, then the old loads
foreach entry $insertions {
  lassign $entry spares domain net
  set source [lindex [net_ends $net] 0]
  foreach spare $spares {
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set feed [odb::dbNet_create $block [$spare getName]_a]
    rewire $source $feed $domain
    rewire $input $feed $domain
    set source $output
  }
  rewire $source $net $domain
}

foreach entry $connections {
  puts [format "spare trial: %s/%s (%s) %s -> %s" {*}$entry]
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $touched {
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare trial: [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set started [clock milliseconds]
global_route -end_incremental
set global_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# A violation already in the start keeps the router starting anew until
# its time limit, an hour in the flow. Ten minutes bound the trial.
set trial_route_limit 600
set started [clock milliseconds]
file delete $out/stop $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_time_limit $trial_route_limit \
  -droute_stop_file $out/stop \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# Touched nets with a violation drawn again first
for {set round 1} {$round <= 2} {incr round} {
  set nets {}
  foreach name [violation_nets $out/drc.rpt] {
    if {[dict exists $touched $name]} {
      lappend nets $name
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "spare trial: round $round draws again [llength $nets] nets with violations: [join $nets]"
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/drc.rpt -droute_time_limit $trial_route_limit \
    -droute_stop_file $out/stop -first_nets $nets \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
set detail_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set violations [violation_count $out/drc.rpt]
set violation_touched {}
foreach name [violation_nets $out/drc.rpt] {
  if {[dict exists $touched $name]} {
    lappend violation_touched $name
  }
}

set antennas [check_antennas -report_file $out/antenna.rpt]
set report [open $out/antenna.rpt]
set antenna_touched {}
foreach {- name} [regexp -all -line -inline {^Net: (\S+)} [read $report]] {
  if {[dict exists $touched $name]} {
    lappend antenna_touched $name
  }
}
close $report
check_wiring

set routing [open $out/routing.txt w]
puts $routing [format "nets routed again          %d" [dict size $touched]]
puts $routing [format "global route, incremental  %.1f s" $global_seconds]
puts $routing [format "detailed route             %.1f s" $detail_seconds]
puts $routing [format "router violations          %d at the start, %d after, %d on touched nets %s" \
  $start_violations $violations [llength $violation_touched] $violation_touched]
puts $routing [format "antenna violations (nets)  %d at the start, %d after, %d on touched nets %s" \
  $start_antennas $antennas [llength $antenna_touched] $antenna_touched]
close $routing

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
report_checks -path_delay max -scene slow -group_path_count 20 > $out/setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# New endpoints
file delete $out/spare_flops.rpt
foreach entry $plan {
  lassign $entry spare pin
  if {$pin in {D RESET_B}} {
    set endpoint [sta::db_to_sta_pin [$spare findITerm $pin]]
    report_checks -path_delay max -scene slow -to $endpoint >> $out/spare_flops.rpt
    report_checks -path_delay min -scene fast -to $endpoint >> $out/spare_flops.rpt
  }
}

# Slack of the chosen nets
set chosen {}
foreach entry $plan {
  lassign $entry - - - net - setup_was hold_was
  lappend chosen [list $net $setup_was $hold_was]
}
foreach entry $insertions {
  lassign $entry - - net - setup_was hold_was
  lappend chosen [list $net $setup_was $hold_was]
}
set slack_table [open $out/net_slack.txt w]
puts $slack_table [format "%-64s %9s %9s %9s %9s" net setup_was setup hold_was hold]
foreach entry $chosen {
  lassign $entry net setup_was hold_was
  lassign [driver_slack $net] setup_slack hold_slack
  puts $slack_table [format "%-64s %9.3f %9.3f %9.3f %9.3f" [$net getName] $setup_was $setup_slack $hold_was $hold_slack]
}
close $slack_table

# Cell changes against the start, and connections
set changes [open $out/changes.txt w]
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $cells_before $name]} {
    puts $changes "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    puts $changes "resized $name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts $changes "moved $name $location [$inst getLocation]"
  }
}
dict for {name value} $cells_before {
  if {![dict exists $seen $name]} {
    puts $changes "removed $name [lindex $value 0]"
  }
}
foreach entry $connections {
  puts $changes [format "connected %s/%s (%s) %s -> %s" {*}$entry]
}
puts $changes "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
close $changes
