# ============================================================================
# image.tcl  Pictures of a stage's layout, drawn from its DEF
# ============================================================================

source flow/settings.tcl

set top    $::env(FLOW_TOP)
set build  $::env(FLOW_BUILD)
set stage  $::env(IMAGE_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef [macro_lef $macro]
}

file mkdir $build/image
read_def -continue_on_errors $build/$stage/$top.def

# Whole die, cells and macros
save_image -resolution 2.0 $build/image/$stage.png

# Small whole-die picture for the README
save_image -resolution 4.0 $build/image/${stage}_small.png

# One capture macro's pin edge and channel
save_image -area {260 680 500 1000} -resolution 0.3 $build/image/${stage}_channel.png

