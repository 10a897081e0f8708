# ============================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ============================================================================

source flow/common.tcl

open_stage scan_stitch

set out $build/cts
file mkdir $out

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trees start at the root muxes in u_clk_rst, which scan_clk reaches
# through their second input, so one tree per domain serves both modes
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew -apply_ndr $cts_ndr

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

load_modes

# Session-only margin on the SRAM clock pins, see settings.tcl
set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

gather_channel_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_clock_latency > $out/clock_latency.rpt
report_clock_skew -setup > $out/clock_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} > $out/setup_slow.rpt
report_checks -path_delay min -scene slow -group_path_count 20 > $out/hold_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 20 > $out/hold_fast.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 > $out/hold_shift_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_summary $out/summary.txt

save_stage cts
