# ============================================================================
# hold_margin.tcl  Hold slack of every endpoint on the final layout
# ============================================================================

source flow/common.tcl

open_stage final
load_modes

# The final SPEF for each scene, as the ECO reads the route one
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build/final/$top.spef
}

# One line for each scene and endpoint, its worst hold or removal path
set table [open $::env(HOLD_MARGIN_OUT) w]
puts $table "# $build/final/$top.odb with its SPEF"
puts $table [join {scene endpoint slack_ns startpoint} "\t"]
foreach scene {slow fast shift_slow shift_fast} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $table [format "%s\t%s\t%.6f\t%s" $scene $endpoint [get_property $path slack] $startpoint]
    incr count
  }
  puts "hold margin: $scene, $count endpoints"
}
close $table
