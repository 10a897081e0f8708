# ============================================================================
# settings.tcl  Layout settings of taimen_hdc, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_root      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The sign-off reads the platform's LEFs, whose technology has no via
# generate rules above Metal5, so the layout is made with the same ones
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set capture_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set bins_macro    RM_IHPSG13_1P_512x64_c2_bm_bist
set terms_macro   RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_masters [list $capture_macro $bins_macro $terms_macro]

proc macro_lef {macro} {
  global platform_dir kit_root
  set lef $platform_dir/lef/$macro.lef
  if {![file exists $lef]} {
    set lef $kit_root/sg13g2_sram/lef/$macro.lef
  }
  return $lef
}

set slow_corner   slow_1p08V_125C
set typ_corner    typ_1p20V_25C
set fast_corner   fast_1p32V_m40C
set macro_fast    fast_1p32V_m55C

set site          CoreSite
set dont_use      {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um; the core is 5,841 sites by 464 rows, and the core
# margins are whole sites and rows
set die_width      2823.84
set die_height     1776.60
set core_margin_x  10.08
set core_margin_y  11.34

# Bands in die coordinates
set south_band     {0.0    300.0}
set capture_band   {340.0  1030.0}
set north_band     {1070.0 1776.60}

set macro_halo     40.0

# Capture macros turned a quarter, pins east (R90) or west (R270). Macro i
# sits over the lanes that hold its bits, so its centre is at the middle of
# bits 32i..32i+31 of the 224-bit word, counted over the die width.
# capture_y keeps the macros 0.08 um above a 0.42 um track, as at y 347 um
# where every pin was reached. At y 342 two pins of macro 0, B_ADDR[2] and
# B_BIST_ADDR[3], 0.51 um apart, left a Metal2 spacing fault.
set capture_y      341.96
set capture_orient {R90 R90 R90 R90 R270 R270 R270}
set lane_count     8
set lane_bits      28
set capture_bits   32

# Offsets from those centres. Channel 3_4 takes the pins of macros 3 and 4,
# so the macros move away from it and every other channel gives up 10 um.
set capture_shift  {0.0 -10.0 -20.0 -30.0 30.0 20.0 10.0}

# Bins and terms macros on the north edge, pins south
set bins_x         905.76
set terms_x        1854.72
set north_orient   R0

# Channel regions: the cells on a capture macro's own pins
set channel_depth  3

# Rows at the top of the south band fenced for the rest of the capture
# writer, about 6,100 um2 of cells at the scan stage
set writer_rows    2

# Signal pins: Metal2 on the south edge, Metal3 on the west edge
set pin_layer_south Metal2
set pin_layer_west  Metal3
set south_pin_span  300.0
set west_pin_pitch  4.2

# Tops of the west pin groups, north to south: register interface,
# calibration and scan clocks, scan pins, sample reset
set west_register_top 1732.5
set west_clock_top    799.0
set west_scan_top     568.0
set west_reset_top    240.0

# Tracks: 0.48 um across vertical layers, 0.42 um across horizontal ones
set track_x_pitch   0.48
set track_y_pitch   0.42

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers   Metal1-Metal5
set min_signal_layer Metal1
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Routing stage only, after the tree and its repairs. The port buffers and
# the coefficient wires into lane 3 left four gcell edges one track over at
# 0.45 and one at 0.40, with free tracks on each. Detailed routing finished
# without a violation at both, so less capacity is held back.
set route_adjustments {Metal2 0.35 Metal3 0.35}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width     0.44
set strap_width    2.2
set strap_pitch    75.6

# Centre of the first strap from the core edge, so that the 74 TopMetal1
# and 47 TopMetal2 straps lie symmetrically in the core
set strap_offset_x 22.14
set strap_offset_y 7.56
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set clock_gate_master sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster at the centre of each cell of a grid: two columns to a lane
# slice, two rows over the south band and four over the north band. A grid
# point whose cluster would meet a macro halo is dropped.
set spare_columns     16
set spare_south_rows  2
set spare_north_rows  4

# Two rows a cluster, listed west to east. The tie cells of a row hold its
# inputs low, seven pins each, so that a fix can tie one more pin within
# the fanout limit of 8.
set spare_lower_row {
  flop_smp sg13g2_dfrbpq_1
  flop_cal sg13g2_dfrbpq_1
  flop_reg sg13g2_dfrbpq_1
}
set spare_upper_row {
  nand_0   sg13g2_nand2_1
  nand_1   sg13g2_nand2_1
  nor_0    sg13g2_nor2_1
  nor_1    sg13g2_nor2_1
  inv_0    sg13g2_inv_1
  inv_1    sg13g2_inv_1
  andor    sg13g2_a21o_1
  mux      sg13g2_mux2_1
  xor      sg13g2_xor2_1
  buf      sg13g2_buf_2
}
set spare_tie         sg13g2_tielo
set spare_tie_fanout  7

# Every wire between the bands fans out of a channel mouth, so no cluster
# stands over the gap between two capture macros within this distance of
# their halos. Run 56 put one in the mouth of channel 2_3, and global routing
# ended one Metal3 track over beside it.
set spare_mouth_depth 100.0

# How far a cluster may move from its grid point, across and along the rows,
# to clear the mouths and fixed cells
set spare_search_x    90.0
set spare_search_y    40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.62
set port_buffer    sg13g2_buf_4
set place_seed     1
set band_util_max  0.80

# Width of the strip along the west edge that the corridor blockages leave
# open, for the clock roots and the scan clock feed
set clock_strip         30.0

# Scan clock feed from its pin to the three root muxes: strong buffers at
# the pin and every 450 um, the last one 15 um short of its mux. At 250 um
# with sg13g2_buf_8 the smp branch took 1.5 ns at placement, which left no
# room under the insertion limit for the smp tree behind it.
set scan_feed_root_cell sg13g2_buf_16
set scan_feed_cell      sg13g2_buf_16
set scan_feed_spacing   450.0
set scan_feed_clearance 15.0

# Blockages over the channel mouths and edge corridors stop this far short
# of the bands, so that no row of a band is cut
set mouth_clearance 2.0

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_chain_count  16
set scan_column_width 40.0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves too
set cts_cluster_size   8
set cts_max_skew       0.35
set cts_ndr            root_only

# Delay cells at the root of the reg tree. Up to release 3.0 the reg tree
# was the shortest (1.57 ns at slow against 2.01 to 2.41 ns for the cal tree
# in run 17) and began with one sg13g2_dlygate4sd2_1. Since the shadow and
# the store have their own gates, 864 of its 1,010 registers lie behind a
# gate, and with that cell it ended at 2.23 ns, later than the cal tree, and
# took the scan clock feed to 2.81 ns against the 2.7 ns limit (run 40).
# Without it the reg tree ends at 1.69 ns, 0.48 to 0.77 ns ahead of the cal
# sinks as in release 3.0, which hold repair covers (run 42).
set reg_root_delay_cells {}

# Delay cells for the store's branch into each staging mux, smallest first,
# with their delay at the fast corner into a small load from Liberty
set store_hold_cells {
  {sg13g2_buf_1         0.05}
  {sg13g2_dlygate4sd1_1 0.10}
  {sg13g2_dlygate4sd2_1 0.14}
  {sg13g2_dlygate4sd3_1 0.26}
}
set store_hold_rounds 3

# Placement wires read these paths better than routed ones: in release 5.0
# the routing stage still added 282 cells behind the staging muxes after the
# tree's repair. The store branch is sized to this much above the hold margin.
set store_hold_margin 0.10

# Delay cells for the scan clock feed, largest first, with their delay at
# the slow corner into a small load from Liberty
set scan_feed_delay_cells {
  {sg13g2_dlygate4sd3_1 0.54}
  {sg13g2_dlygate4sd2_1 0.26}
  {sg13g2_dlygate4sd1_1 0.18}
  {sg13g2_buf_8         0.08}
}
set scan_feed_tolerance 0.08
set scan_feed_max_cells 6

# The SRAMs' hold windows are wide, so their inputs get 0.05 ns of hold
# uncertainty more than the SDC's, on top of the repair's own margin
set hold_margin        0.05
set sram_hold_uncertainty 0.10
set setup_margin       0.0
set route_slew_margin  20

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

set antenna_diode      sg13g2_antennanp
set antenna_margin     30
set route_time_limit   3600
set filler_masters     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules   $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------

# Extraction puts each corner's wires about 11% from the nominal ones that
# the ECO reads, so its repairs keep that much of a short net's delay as margin
set eco_hold_margin    0.06

# On the 100 worst hold endpoints of release 5.0 at the fast corner the
# sign-off read up to 0.042 ns less slack than the ECO at SRAM data inputs,
# and at most 0.004 ns less elsewhere (runs/hold_margin.csv). The SRAM clock
# pins therefore get that gap, rounded up to 0.05 ns, as hold uncertainty on
# top of the SDC's 0.05 ns during the ECO's hold repair.
set eco_sram_hold_uncertainty 0.10
set eco_slew_margin    10

# The nets that missed the slew limit at sign-off were 2.2 to 3.2 mm long
set eco_long_wire      1500

# An SRAM input gate of 0.20 um2 with 13.1 um2 of Metal2 inside the macro
# leaves about 27 um2, some 135 um of Metal2 at the ratio of 200
set eco_macro_antenna_distance 100

