# ============================================================================
# handoff.tcl  Views of the routed block for chip integration
# ============================================================================

source flow/settings.tcl

set top      $::env(FLOW_TOP)
set build    $::env(FLOW_BUILD)
set sdc_func $::env(FLOW_SDC)
set corner   $::env(HANDOFF_CORNER)
set out      $build/handoff

set_thread_count $::env(FLOW_THREADS)
file mkdir $out

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model takes the slow corner's clock
# latency and clock-to-output, which would hide hold misses in the chip
if {$corner eq "slow"} {
  set cell_corner  $slow_corner
  set macro_corner $slow_corner
} elseif {$corner eq "typ"} {
  set cell_corner  $typ_corner
  set macro_corner $typ_corner
} elseif {$corner eq "fast"} {
  set cell_corner  $fast_corner
  set macro_corner $macro_fast
} else {
  error "handoff: HANDOFF_CORNER must be slow, typ or fast"
}

read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters {
  read_liberty $kit_root/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $build/final/$top.odb

# The chip's own drivers replace the SDC's assumed ones. A driving cell
# would hide set_drive, so the SDC's set_driving_cell is skipped here.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$cell_corner $out/${top}_$cell_corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, written once
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef $out/$top.lef
  write_verilog $out/$top.v
  write_verilog -include_pwr_gnd $out/${top}_power.v
}
