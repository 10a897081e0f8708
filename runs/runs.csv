run,rtl,order,stage,setup_wns_smp_ns,setup_wns_cal_ns,setup_wns_reg_ns,setup_tns_ns,hold_slow_ns,hold_fast_ns,gr_overflow_edges,gr_overflow_tracks,drc,cells_synth,std_cell_area_placed_um2,band_south_pct,band_capture_pct,band_north_pct,record
01,stub,5,place,1.093,0.013,3.631,0.000,-0.634,-0.256,25,28,not routed,12143,218931,11.9,6.0,1.9,01_stub.rst
02,trial (hdc_cal_ctrl black box),5,place,0.332,-0.388,3.539,-4.862,-0.575,-0.236,11,11,not routed,173527,2619663,95.8,17.9,96.0,02_trial_order5.rst
03,real,5,place,0.489,-0.276,1.726,-2.191,-0.597,-0.245,155,229,not routed,173165,2625760,96.1,18.0,96.2,03_real_order5.rst
04,real,3,place,0.576,-1.646,3.938,-167.083,-0.601,-0.246,269,403,not routed,132366,1920258,69.6,14.8,69.7,04_real_order3.rst
05,real,3,place,0.592,-0.037,3.299,-0.038,-0.617,-0.253,133,208,not routed,133493,1879547,69.8,14.9,70.2,05_engine_copies.rst
06,real,3,route,0.025,0.290,1.605,0.000,-0.320,-0.130,218,387,0 (router),133493,,69.8,14.9,70.2,06_first_route.rst
07,real,3,global route,,,,,,,516,1048,not routed,133493,,69.8,14.9,70.2,06_first_route.rst
08,real,3,place,0.341,-2.389,3.401,-466.807,-0.608,-0.248,5,5,not routed,133493,1924543,71.9,10.0,73.5,08_channel_mouths.rst
09,real,3,global route,-1.471,-2.184,0.054,-374.787,0.124,0.052,24,28,not routed,133493,,71.9,10.0,73.5,09_tree_and_route.rst
10,real,3,global route,,,,,,,4,4,not routed,133493,,71.9,10.0,73.5,09_tree_and_route.rst
11,real,3,route,-1.355,-1.898,0.362,-294.649,0.275,0.071,0,0,0 (router),133493,,71.9,10.0,73.5,09_tree_and_route.rst
12,real,3,place,1.049,0.830,3.482,0.000,-0.608,-0.248,15,15,not routed,133493,1947914,72.8,9.6,74.5,12_placement_repair.rst
13,real,3,route,0.332,0.482,2.706,0.000,0.076,0.076,2,2,0 (router),133493,,72.8,9.6,74.5,12_placement_repair.rst
15,real,3,eco,0.148,0.203,3.690,0.000,0.206,0.072,0,0,0 (router),133493,1947697,,,,15_port_buffers_eco.rst
16,real,3,eco,0.253,0.391,3.847,0.000,0.177,0.060,0,0,0 (router),133493,1947697,72.7,9.6,74.6,15_port_buffers_eco.rst
17,real,3,eco,0.392,-0.218,3.962,-4.621,0.108,0.038,1,1,0 (router),133446,1934807,,,,17_clock_roots.rst
18,real,3,eco,0.524,0.170,3.508,0.000,0.193,0.073,1,1,0 (router),133446,1923520,,,,17_clock_roots.rst
19,real,3,eco,0.524,0.170,3.508,0.000,0.193,0.073,1,1,0 (router),133446,1923520,,,,19_release.rst
20,real,3,eco,0.524,0.170,3.508,0.000,0.193,0.073,1,1,0 (router),133446,1923520,,,,20_release_bar.rst
21,real (ECO 1 patch),3,eco1,0.524,0.170,3.508,0.000,0.193,0.073,,,0 (router),133446,1923520,,,,21_eco1.rst
22,real (ECO 1 patch),3,eco1,0.524,0.170,3.508,0.000,0.193,0.073,,,0 (router),133446,1923520,,,,22_release11.rst
23,real (ECO 1 patch),3,eco1,0.524,0.170,3.508,0.000,0.193,0.073,,,0 (router),133446,1923520,,,,23_eco1_release.rst
24,real (ECO 1 patch),3,eco1,0.524,0.170,3.508,0.000,0.193,0.073,,,0 (router),133446,1923520,,,,24_release11_clean.rst
26,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,26_new_outline.rst
27,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,26_new_outline.rst
28,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,28_release20_clean.rst
29,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,28_release20_clean.rst
30,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,28_release20_clean.rst
31,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,31_mended_bench.rst
32,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,32_release20.rst
33,real,3,eco,1.010,0.740,4.015,0.000,0.194,0.080,0,0,0 (router),83719,1384324,68.7,15.1,70.5,32_release20.rst
34,real,4,place,0.148,0.470,2.702,0.000,-0.596,-0.244,2,2,not routed,119484,1934581,74.9,10.3,73.2,34_order4_layout.rst
35,real,4,eco,0.835,0.328,3.482,0.000,0.194,0.069,0,0,0 (router),119484,1910812,71.8,10.4,73.3,34_order4_layout.rst
36,real,4,eco,0.835,0.328,3.482,0.000,0.194,0.069,0,0,0 (router),119484,1910812,71.8,10.4,73.3,34_order4_layout.rst
37,real,4,eco,0.835,0.328,3.482,0.000,0.194,0.069,0,0,0 (router),119484,1910812,71.8,10.4,73.3,37_release30.rst
38,real,4,eco,0.835,0.328,3.482,0.000,0.194,0.069,0,0,0 (router),119484,1910812,71.8,10.4,73.3,37_release30.rst
39,real (2e60f80),4,eco,1.027,0.723,4.306,0.000,0.193,0.077,not kept,not kept,0 (router),110896,not measured,not measured,not measured,not measured,39_clock_gates.rst
40,real (2e60f80),4,eco,0.649,0.849,2.887,0.000,0.142,0.086,0,0,0 (router),110896,1849111,not measured,not measured,not measured,39_clock_gates.rst
41,real (2e60f80),4,eco,0.844,0.843,3.680,0.000,0.135,0.079,not kept,not kept,0 (router),110896,not measured,not measured,not measured,not measured,39_clock_gates.rst
42,real (fc8090e),4,eco,0.959,0.465,3.739,0.000,0.152,0.081,not kept,not kept,0 (router),110875,not measured,not measured,not measured,not measured,39_clock_gates.rst
43,real,4,eco,0.959,0.465,3.739,0.000,0.152,0.081,0,0,0 (router),110875,1845844,not measured,not measured,not measured,39_clock_gates.rst
44,real,4,eco,0.959,0.465,3.739,0.000,0.152,0.081,0,0,0 (router),110875,1845844,not measured,not measured,not measured,39_clock_gates.rst
45,real,4,eco,0.959,0.465,3.739,0.000,0.152,0.081,0,0,0 (router),110875,1845844,not measured,not measured,not measured,39_clock_gates.rst
46,real,4,eco,0.959,0.465,3.739,0.000,0.152,0.081,0,0,0 (router),110875,1845844,not measured,not measured,not measured,39_clock_gates.rst
47,real,4,route,not kept,not kept,not kept,not kept,not kept,not kept,0,0,1 (router),110875,1839934,72.0,9.5,74.2,47_outline50.rst
48,real,4,eco,0.868,0.148,4.242,0.000,0.216,0.077,0,0,0 (router),110875,not measured,not measured,not measured,not measured,47_outline50.rst
49,real,4,eco,0.880,-0.098,4.823,-0.358,0.195,0.085,0,0,0 (router),110875,not measured,not measured,not measured,not measured,47_outline50.rst
50,real,4,eco,0.633,0.278,4.114,0.000,0.270,0.087,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
51,real,4,eco,0.633,0.278,4.114,0.000,0.270,0.087,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
52,real,4,eco,0.633,0.277,4.114,0.000,0.245,0.078,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
53,real,4,eco,0.633,0.277,4.114,0.000,0.245,0.078,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
54,real,4,eco,0.633,0.277,4.114,0.000,0.245,0.078,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
55,real,4,eco,0.633,0.277,4.114,0.000,0.245,0.078,0,0,0 (router),110875,1837896,71.9,9.8,74.0,47_outline50.rst
56,real,4,route,,,,,,,1,1,not routed,110875,,,,,56_spares.rst
57,real,4,eco,0.849,0.427,4.558,0.000,0.325,0.110,0,0,1 (router) and 22 antenna nets,110875,1862605,72.7,9.9,75.1,56_spares.rst
58,real,4,eco,0.849,0.428,4.559,0.000,0.310,0.110,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
59,real,4,eco,0.849,0.428,4.559,0.000,0.310,0.110,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
60,real,4,eco,0.863,0.445,4.512,0.000,0.264,0.096,0,0,0 (router) and 1 slew fault,110875,1862605,72.7,9.9,75.1,56_spares.rst
61,real,4,eco,0.863,0.445,4.512,0.000,0.263,0.096,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
62,real,4,eco,0.863,0.445,4.512,0.000,0.263,0.096,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
63,real,4,eco,0.863,0.445,4.512,0.000,0.263,0.096,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
64,real,4,eco,0.863,0.445,4.512,0.000,0.263,0.096,0,0,0 (router),110875,1862605,72.7,9.9,75.1,56_spares.rst
65,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router) and 1 antenna net at sign-off,110643,1863478,73.0,9.9,75.0,65_pause_events.rst
66,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router) and 1 antenna net at sign-off,110643,1863478,73.0,9.9,75.0,65_pause_events.rst
67,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router),110643,1863478,73.0,9.9,75.0,65_pause_events.rst
68,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router),110643,1863478,73.0,9.9,75.0,65_pause_events.rst
69,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router),110643,1863478,73.0,9.9,75.0,65_pause_events.rst
70,real,4,eco,0.830,0.381,4.005,0.000,0.295,0.113,0,0,0 (router),110643,1863478,73.0,9.9,75.0,65_pause_events.rst
71,real,4,eco,0.901,0.396,3.352,0.000,0.312,0.106,0,0,0 (router),110934,1862873,72.7,9.7,75.1,71_cordic_abort.rst
72,real,4,eco,0.901,0.396,3.352,0.000,0.312,0.106,0,0,0 (router),110934,1862873,72.7,9.7,75.1,71_cordic_abort.rst
73,real,4,eco,0.901,0.396,3.352,0.000,0.312,0.106,0,0,0 (router),110934,1862873,72.7,9.7,75.1,71_cordic_abort.rst
74,real,4,eco,0.901,0.396,3.352,0.000,0.312,0.106,0,0,0 (router),110934,1862873,72.7,9.7,75.1,71_cordic_abort.rst
