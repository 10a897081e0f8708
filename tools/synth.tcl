# ============================================================================
# synth.tcl  Synthesis of taimen_hdc with gatesyn
# ============================================================================

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_SYNTH_DIR)
set sources  $::env(FLOW_RTL)
set sdc      $::env(FLOW_SDC)
set order    $::env(FLOW_ORDER)
set threads  $::env(FLOW_THREADS)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The cells first, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flip-flops come in at layout, delay cells only with hold repair.
# sg13g2_dfrbp_2 is barred by the kit's flow, the others by its Liberty.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dlygate*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_sighold sg13g2_lgcp_1
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair with the RTL by name, so the sign-off RTL check can follow them
set_register_policy keep
set_keep_registers

set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its
# modules, so that flat cell names carry their unit
set_keep_hierarchy -all -across

# Inferred gates get scan_en on SCE at layout, like the instantiated ones
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# ----------------------------------------------------------------------------
# Read, constrain, build
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter ORDER=$order {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v

report_cell_usage        > $out/cell_usage.rpt
report_design_area       > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/checks.rpt
report_wns               > $out/wns.rpt
report_tns               > $out/tns.rpt

# Cells by unit, that is by top-level instance
set units [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  dict incr units $unit
}
set file [open $out/cells_by_unit.csv w]
puts $file "unit,cells"
foreach unit [lsort [dict keys $units]] {
  puts $file "$unit,[dict get $units $unit]"
}
close $file
