# ============================================================================
# eco1_image.tcl  Picture of ECO 1 with its changed pin and nets marked
# ============================================================================

source flow/settings.tcl

set top   $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef [macro_lef $macro]
}

file mkdir $build/image
read_def -continue_on_errors $build/final/$top.def

# The register and the two nets, as the ECO's change list names them
set block [ord::get_db_block]
set changes [open $build/layout/changes.txt]
set line [lindex [split [string trim [read $changes]] \n] end]
close $changes
if {![regexp {^reconnected (\S+) RESET_B (\S+) -> (\S+)$} $line -> register old_net new_net]} {
  error "image: no reconnection in $build/layout/changes.txt"
}
set inst [$block findInst $register]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {\\ ""} $register]]
}
if {$inst eq "NULL"} {
  error "image: no instance $register"
}

# Routing of every other net is hidden, so the changed wires stand out
foreach kind {Signal Power Ground Clock Reset} {
  gui::set_display_controls "Nets/$kind" visible false
}
select -type Inst -name [$inst getName] -highlight 0
select -type Net -name $new_net -highlight 1
select -type Net -name $old_net -highlight 2

# The region of the changed wires with 40 um around it

set box [$inst getBBox]
set xs [list [$box xMin] [$box xMax]]
set ys [list [$box yMin] [$box yMax]]
foreach name [list $new_net $old_net] {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin_box [[$iterm getInst] getBBox]
    lappend xs [$pin_box xMin] [$pin_box xMax]
    lappend ys [$pin_box yMin] [$pin_box yMax]
  }
}
set units [$block getDefUnits]
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($units) - $margin}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($units) - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($units) + $margin}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($units) + $margin}]]
puts "image: area $area um"
save_image -area $area -resolution 0.5 $build/image/eco1_change.png
exit
