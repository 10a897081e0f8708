# ============================================================================
# scan.tcl  Scan flip-flops and clock-gate test enables
# ============================================================================

source flow/common.tcl

open_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan: no net $scan_enable_port"
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# The scan twin has the same pins plus SCD and SCE, so the cell is made anew
# under its own name. SCD takes the flop's own Q until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_map $old_master]} {
    continue
  }
  set new_master [$db findMaster [dict get $scan_map $old_master]]
  set name  [$inst getName]
  set group [$inst getGroup]

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $nets Q]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "scan: $swapped flip-flops made scan flip-flops"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis inferred have SCE tied off; in shift every gate must
# pass the clock, so every SCE goes to scan_en
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr rewired
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $rewired clock gates given scan_en"

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flip-flops are still plain"
}

save_stage scan
