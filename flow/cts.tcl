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
# Store-to-staging hold
# ----------------------------------------------------------------------------

# The reg tree ends ahead of the cal tree, so the store's paths into staging
# miss hold. Repair would put the delay between the staging mux and D, on
# the solver's update path too. It goes on the store's own branch instead:
# the first input pin back from D whose net has other loads. These paths
# have over 6 ns of setup to spare.
estimate_parasitics -placement
set store_registers [get_cells {u_coef_store.store[*]$_DFFE_PP0P_}]
set staging_inputs [get_pins {u_solver.staging[*]$_DFFE_PP_/D}]
set mux_nets {}

for {set round 0} {$round < $store_hold_rounds} {incr round} {
  set shortfall [dict create]
  foreach scene {fast slow shift_fast shift_slow} {
    set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set paths [find_timing_paths -path_delay min -scene $scene -from $store_registers \
      -to $staging_inputs -group_path_count [llength $staging_inputs] -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set short [expr {$hold_margin + $store_hold_margin - $slack}]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$short <= 0 || ([dict exists $shortfall $endpoint] &&
                          [lindex [dict get $shortfall $endpoint] 0] >= $short)} {
        continue
      }
      set branch ""
      set behind {}
      set pins [lmap point [get_property $path points] {get_property $point pin}]
      foreach pin [lreverse [lrange $pins 0 end-1]] {
        if {[string match {u_coef_store.store\[*} [get_full_name [get_cells -of_objects $pin]]]} {
          break
        }
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {$branch ne ""} {
          lappend behind [get_nets -of_objects $branch]
        }
        set branch $pin
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 1} {
          break
        }
      }
      dict set shortfall $endpoint [list $short $branch]
      if {$round == 0} {
        lappend mux_nets [get_nets -of_objects [get_property $path endpoint]] {*}$behind
      }
    }
    puts [format "store hold: round %d, %-10s worst %.3f ns over %d paths" $round $scene $worst [llength $paths]]
  }
  set_mode func

  set added [dict create]
  dict for {endpoint item} $shortfall {
    lassign $item short branch
    if {$branch eq ""} {
      error "store hold: no store branch ahead of $endpoint"
    }
    # A delay cell of an earlier round is swapped for a larger one first
    set largest [lindex $store_hold_cells end 0]
    set cell [get_cells -of_objects $branch]
    set present ""
    if {[string match store_hold* [get_name $cell]] && [get_property $cell ref_name] ne $largest} {
      set present [get_property $cell ref_name]
      set short [expr {$short + [dict get [join $store_hold_cells] $present]}]
    }
    set choice $largest
    foreach {master delay} [join $store_hold_cells] {
      if {$delay >= $short} {
        set choice $master
        break
      }
    }
    if {$present ne ""} {
      replace_cell $cell $choice
    } else {
      insert_buffer -buffer_cell $choice -load_pins [list $branch] -buffer_name store_hold -net_name store_hold
    }
    dict incr added $choice
  }
  dict for {master count} $added {
    puts "store hold: round $round, $count $master"
  }
  if {[dict size $added] == 0} {
    break
  }
  estimate_parasitics -placement
}

# Later repairs would size these as plain buffers
set store_hold_delays [get_cells -quiet store_hold*]
puts "store hold: [llength $store_hold_delays] cells"
if {[llength $store_hold_delays]} {
  set_dont_touch $store_hold_delays
}

# Hold repair pads ends that meet its margin narrowly too, setup repair
# runs a hold pass of its own, and both put that padding behind the staging
# muxes. The nets from the mux to D are closed to them, so that any padding
# lands on the store side.
set mux_nets [lsort -unique $mux_nets]
puts "store hold: [llength $mux_nets] nets behind the staging muxes kept"
if {[llength $mux_nets]} {
  set_dont_touch $mux_nets
}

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
