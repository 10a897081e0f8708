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
set fast_corner   fast_1p32V_m40C
set macro_fast    fast_1p32V_m55C

set site          CoreSite
set dont_use      {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um; the core margins are whole sites and rows
set die_width      2880.0
set die_height     1800.0
set core_margin_x  10.08
set core_margin_y  11.34

# Bands in die coordinates
set south_band     {0.0    430.0}
set capture_band   {470.0  1160.0}
set north_band     {1200.0 1800.0}

set macro_halo     40.0

# Capture macros turned a quarter, pins east (R90) or west (R270). Macro i
# sits over the lanes that hold its bits, so its centre is at the middle of
# bits 32i..32i+31 of the 224-bit word, counted over the die width.
set capture_y      472.0
set capture_orient {R90 R90 R90 R90 R270 R270 R270}
set lane_count     8
set lane_bits      28
set capture_bits   32

# Bins and terms macros on the north edge, pins south
set bins_x         1000.0
set terms_x        1880.0
set north_orient   R0

# Channel regions: the cells on a capture macro's own pins
set channel_depth  3

# Signal pins: Metal2 on the south edge, Metal3 on the west edge
set pin_layer_south Metal2
set pin_layer_west  Metal3
set south_pin_span  300.0
set west_pin_pitch  4.2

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
set strap_offset   13.6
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
# Placement
# ----------------------------------------------------------------------------

set place_density  0.62
set port_buffer    sg13g2_buf_4
set place_seed     1
set band_util_max  0.80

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
set eco_slew_margin    10

# The nets that missed the slew limit at sign-off were 2.2 to 3.2 mm long
set eco_long_wire      1500

