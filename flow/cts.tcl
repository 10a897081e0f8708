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
# Register tree delay
# ----------------------------------------------------------------------------

# Paths between reg_clk and cal_clk are timed as synchronous. Where the reg
# tree is the shorter, hold repair of the store-to-staging paths puts delay
# cells on staging inputs that the solver's update shares, which costs that
# path its setup slack. The reg tree can therefore start with delay cells at
# its root (settings.tcl), so that it ends within the spread of the cal tree
# and hold repair falls on the register side, whose paths have twice the
# period.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0"} {
    set reg_root [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach master $reg_root_delay_cells {
  unset_dont_touch [get_nets [$reg_root getName]]
  insert_buffer -buffer_cell $master -net [$reg_root getName] \
    -buffer_name reg_root_delay -net_name reg_root_delayed
  foreach iterm [$reg_root getITerms] {
    if {[$iterm isInputSignal]} {
      keep_as_clock [$iterm getInst]
    }
  }
}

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
