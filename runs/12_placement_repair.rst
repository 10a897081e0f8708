===============================================
Runs 12 and 13: setup repair after placement
===============================================

1 Cause and fix
===============

With the channel mouths and edge corridors kept free (run 08), placed
cal_clk read -2.389 ns against the trial target of -0.50 ns. The worst paths
stayed inside single Goertzel engines, with weak drivers on long wires: the
engines fill most of the north band, so the placer spreads each of them
wide. A region per engine was tried and refused by the placer, because one
engine's cells need 122,454 um2 and its slice of the north band below the
bins and terms macros holds 117,272 um2 (GPL-0301). Placement now runs
``repair_timing -setup`` on the legal placement and legalises again. It
resized 17,609 cells and inserted 1,936 buffers in 26 s.

2 Results
=========

Run 12 is ``make report THREADS=8`` and run 13 ``make route gds THREADS=8``
on it, 6 minutes for the tree, routing and GDS. Timing is the flow's own, at
slow_1p08V_125C for setup and at slow and fast for hold, with 5% derates and
the locked uncertainty; run 13's is after extraction.

====================  =========  =========  =========  ==============
Figure                Run 08     Run 12     Run 13     Target
====================  =========  =========  =========  ==============
Stage                 placed     placed     routed
WNS smp_clk, ns       +0.341     +1.049     +0.332     -0.40 placed
WNS cal_clk, ns       -2.389     +0.830     +0.482     -0.50 placed
WNS reg_clk, ns       +3.401     +3.482     +2.706     -1.0 placed
Hold slow, ns         -0.608     -0.608     +0.243     0 routed
Hold fast, ns         -0.248     -0.248     +0.076     0 routed
Hold shift fast, ns                         +0.020     0 routed
GR overflow, edges    5          15         2          none
Router violations                           0          0
Antenna violations                          0          0
North band, %         73.5       74.5
====================  =========  =========  =========  ==============

Global routing of run 13 left 2 gcell edges over their adjusted capacity by
one track each, with no edge short of tracks, and detailed routing finished
with no violation. The route stage inserted 941 buffers in repair, 324 hold
buffers and 66 antenna diodes, and placed 121,658 fill cells.

3 Not checked
=============

The whole sign-off command has not run on this layout (it ran on run 06).
check_wiring lists two Metal1 loops (on s_axi_wstrb[1] and in Goertzel
engine 4) that the router does not count. No shift simulation of the scan
chains was run, and the clock-tree script was not run.
