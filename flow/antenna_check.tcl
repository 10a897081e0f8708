# ============================================================================
# antenna_check.tcl  Antenna rules on a routed DEF, by OpenROAD
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef [macro_lef $macro]
}
read_def $::env(ANTENNA_DEF)

# A layout without wires would be judged on nothing
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {!$wired} {
  puts "ERROR antenna check: $::env(ANTENNA_DEF) has no routed net"
  exit 1
}

set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $count nets over the rule"
