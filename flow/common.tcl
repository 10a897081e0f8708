# ============================================================================
# common.tcl  Shared set-up of every layout stage
# ============================================================================

source flow/settings.tcl

set top       $::env(FLOW_TOP)
set build     $::env(FLOW_BUILD)
set sdc_func  $::env(FLOW_SDC)

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_lefs {} {
  global tech_lef cell_lef kit_root macro_masters

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef [macro_lef $macro]
  }
}

proc read_libs {} {
  global kit_root macro_masters slow_corner fast_corner macro_fast

  define_corners slow fast
  read_liberty -corner slow $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
  read_liberty -corner fast $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib
  foreach macro $macro_masters {
    read_liberty -corner slow $kit_root/sg13g2_sram/lib/${macro}_$slow_corner.lib
    read_liberty -corner fast $kit_root/sg13g2_sram/lib/${macro}_$macro_fast.lib
  }
}

# A stage starts from the database that the one before it saved
proc open_stage {previous} {
  global build sdc_func platform_dir dont_use signal_layers layer_adjustments

  read_libs
  read_db $build/$previous/taimen_hdc.odb
  read_sdc $sdc_func
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $dont_use
}

# The DEF beside each database is for the open tools and the checks
proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  write_def $build/$stage/$top.def
}
