=========================================================
Runs 26 and 27: release 2.0 laid out on the new outline
=========================================================

1 Outline and floorplan
=======================

The outline was derived again from the scan stage of the shared-bank
netlist: 1,340,649.3 um\ :sup:`2` of standard cells and 1,275,503.3
um\ :sup:`2` of macros need a core of 4,219,601 um\ :sup:`2` at 62%, which at
1.6:1 and on whole sites and rows gives a die of 2,618.88 um x 1,648.08 um
(4,316,124 um\ :sup:`2`, 16.7% under release 1.1's 5,184,000). The bands,
macro positions and pin groups follow from it (Taimen-HDC specification,
sections 13.1 to 13.4).

The floorplan took 21 trial runs through ``make report`` or ``make gds`` at
8 threads, each 2 to 4 minutes to GDS. The causes found and their fixes are
given in the table below.

======================================  ============================================
Seen                                    Fix
======================================  ============================================
Global route overflowed 29 gcell edges  Macros 3 and 4, whose pins both face
by 35 tracks at the top of channel 3_4  channel 3_4, stand 30 um further apart, and
                                        every other channel gives up 10 um
The capture writer was placed in the    A two-row exclusive region at the top of the
north band, and its buses came down     south band holds its 575 cells
the channel mouths
About 600 cells of lane 0 filled the    A soft blockage keeps the strip free
west clock strip and overflowed Metal2
Lanes 0 to 2 landed in each other's     Each lane is moved to its own slice after the
slices, differently with each seed      first global placement, which then goes on
                                        incrementally
The sample reset synchronizer followed  It is fixed one row above the smp root mux
its inputs into the north band
The writer region drew in the sample    The region takes no new cells, and locked
reset repeaters (release at 7.7 of      cells join no region
8 ns)
With sg13g2_dlygate4sd3_1 at its root   sg13g2_dlygate4sd2_1
the reg tree reached 2.25 ns and
scan_clk 2.931 ns against 2.7
Repair after the trees removed the      That buffer is kept
first scan-enable buffer
======================================  ============================================

2 Run 26
========

Run 26 is the last trial, made from commit c4cbffc with the RTL of commit
c7f72c1. Its figures are given in the table below.

=====================================  ===============================================
Figure                                 Run 26
=====================================  ===============================================
Cells at synthesis                     83,719 (synthesis log), 83,710 (sign-off)
Setup at placement, ideal clocks       smp +1.170, cal +1.652, reg +4.662 ns
Global-route overflow                  0 edges at placement and at routing
Band use, placed                       south 68.7%, capture 15.1%, north 70.5%
Setup after the ECO, slow              cal +0.740, smp +1.010, reg +4.015 ns
Hold after the ECO                     +0.194 ns slow, +0.080 ns fast
Clock trees, slow, insertion / skew    smp 1.341 / 0.272, cal 2.025 / 0.267,
                                       reg 1.518 / 0.035, scan 2.245 / 0.309 ns
Reset release, slow                    smp 4.818 of 8, cal 8.525 of 10, reg 8.115 of
                                       20 ns
Scan chains                            16: 11 cal of 609 to 616, 1 reg of 722,
                                       4 smp of 648 to 653 flip-flops
Utilization                            61.45% at start, 62.97% placed, 64.36% routed
Router violations, antennas            0, 0
=====================================  ===============================================

``signoff run signoff/taimen_hdc.toml`` on it (``build/signoff/run26``)
passed every check of the layout but one::

  PASS  slack        36 of 36 items passed, 187 s
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  FAIL  antenna      0 of 1 items passed, 106 s
        fail nets: 1 nets break an antenna rule: net27916 on Metal2 at u_capture_mem_3.u_macro/B_ADDR[3] (ratio 287.76, at most 200.00)

The net runs 288 um of Metal2 from a hold buffer at the bottom of channel
3_4 to the middle of macro 3, and reaches the pin through a Metal1 jog. The
router's own check reports only the pin's Metal3 and no violation. The ECO
had routed the net again from scratch, and at the route stage it had run on
Metal4 and Metal5. Bench, coverage, mutants, gatesim, power and IR did not
pass or did not run, because of the workload run of the locked bench (run
25), and the record check failed because ``runs/signoff.csv`` held release
1.1's figures.

3 Run 27
========

The ECO now puts a diode beside each SRAM input of a net that it routes
again, where the driver lies more than 100 um from the pin (``flow/eco.tcl``,
``eco_macro_antenna_distance``). The pin's gate of 0.20 um\ :sup:`2` with the
13.1 um\ :sup:`2` of Metal2 inside the macro leaves about 135 um of Metal2
at the ratio of 200. Run 27 (commit 0f5ef18, variant ``r27``) placed 16
diodes, at drivers 117 to 402 um away, and its timing was that of run 26::

  eco: diode at u_capture_mem_3.u_macro/B_ADDR[3], driver 340 um away
  eco: 16 diodes at SRAM inputs
  PASS  antenna      1 of 1 items passed, 70 s
  PASS  electrical   19 of 19 items passed, 210 s
  PASS  slack        36 of 36 items passed, 211 s
  figures: wire_length_um=4.9222e+06 setup_slack_ns=0.89533 hold_slack_ns=0.051428

With the workload window mended in a scratch copy of the bench (run 25), the
sign-off's power and IR checks on run 27 gave 69.9 mW at the typical corner
on the workload run (release 1.1: 79.1 mW) and a static drop of 0.127% on
VDD and 0.117% on VSS, with the block's supply pins as sources. On the locked
bench they cannot run.

4 Before and after
==================

The table below compares release 1.1 (runs 18 and 21) with runs 26 and 27.
Timing is the sign-off's.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 2.0
=====================================  ===================  ===================
Cells at synthesis, bank               74,494               28,244
Cells at synthesis, solver             14,092               12,004
Cells at synthesis, block              133,437              83,710
Standard-cell area, routed             1,990,600 um2        1,442,860 um2
Die area                               5,184,000 um2        4,316,124 um2
Utilization, start / placed / routed   61.8 / 63.0 / 64.3%  61.45 / 62.97 /
                                                            64.36%
Wire length                            6,947,600 um         4,922,191 um
Worst setup, slow                      +0.496 ns            +0.895 ns
Worst hold                             +0.065 ns            +0.051 ns (fast)
Power, workload run, typ               79.1 mW              69.9 mW (scratch
                                                            bench)
Clock trees, slow, insertion           smp 1.508, cal       smp 1.341, cal
                                       2.456, reg 2.101,    2.025, reg 1.518,
                                       scan 2.602 ns        scan 2.245 ns
Clock trees, slow, skew                smp 0.197, cal       smp 0.272, cal
                                       0.315, reg 0.103,    0.267, reg 0.035,
                                       scan 0.373 ns        scan 0.309 ns
=====================================  ===================  ===================
