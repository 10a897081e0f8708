====================================
Run 06: scan chains, trees and route
====================================

1 Flow
======

The placement of run 05 was taken through three new stages: scan stitching
(``flow/scan_stitch.tcl``), clock trees with timing repair
(``flow/cts.tcl``) and routing with antenna repair and fill
(``flow/route.tcl``). The routed DEF was merged into GDS by
``flow/gds.py``. Every stage ran at 8 threads with ``make route gds``.

The scan stage stitched 11,301 flip-flops into 16 chains by location. The
table below gives the chains of each domain.

======  ===========  ======  ====================
Domain  Flip-flops   Chains  Flip-flops a chain
======  ===========  ======  ====================
cal     7,980        11      724 to 734
smp     2,599        4       648 to 653
reg     722          1       722
======  ===========  ======  ====================

Each of the 25 synchronizer first stages is followed in its chain by its own
second stage, so no chain ends on one. scan_en keeps the buffer tree of the
placement (3 loads at the port). The chain list is in
``build/flow/main/scan_stitch/chains.txt``. No shift simulation was run.

2 Results
=========

Timing is at slow_1p08V_125C for setup and at both corners for hold, with 5%
derates and the locked uncertainty, propagated clocks, and the shift mode
timed beside the functional one from the clock tree stage on.

=========================  ==========  ===========  ============  ==========
Figure                     Placed 05   After tree   Global route  Extracted
=========================  ==========  ===========  ============  ==========
WNS smp_clk, ns            +0.592      0.000        +0.037        +0.025
WNS cal_clk, ns            -0.037      +0.223       +0.290        +0.290
WNS reg_clk, ns            +3.299      +1.326       +1.605        +1.605
Hold slow, ns              -0.617      +0.159       -0.320        -0.320
Hold fast, ns              -0.253      -0.046       -0.130        -0.130
Hold shift, fast, ns                   -0.304
GR overflow, edges/tracks  133 / 208                218 / 387
Router violations                                                 0
=========================  ==========  ===========  ============  ==========

The tree builder reported these trees (slow corner, placement estimates)::

  smp_clk  2606 sinks  Latency 1640.6 - 1845.6 ps, skew 205.1 ps
  cal_clk  7989 sinks  Latency 2298.1 - 2536.8 ps, skew 238.7 ps
  reg_clk   722 sinks  Latency 1530.2 - 1541.8 ps, skew  11.6 ps

Hold repair added 2,596 buffers after the tree. The hold misses left after
routing end at the SRAM data inputs (``u_bins_mem``, ``u_terms_mem``, -0.13 ns
at the fast corner). In shift, the misses are on functional inputs into their
first flip-flops (``adc_data`` into ``x_pipe[0]``, ``cal_stop_req`` into its
synchronizer), which the timer checks at D although scan_en selects SCD.
Extracted timing has 20 slew misses at capture SRAM inputs (worst
``u_capture_mem_3.u_macro/A_DIN[31]``, 1.06 ns against 0.60).

Global routing ended with 387 tracks of overflow on 218 gcell edges, 368 of
them on Metal2 and all vertical. They lie at the south edge of the capture
band (y 450 to 500 um, most near x 1,600 to 1,700 um between capture macros
3 and 4) and beside the west and east pins. The detailed router nevertheless
finished with no violation in 68 s. The antenna check after routing found no
net or pin violation, 89 diodes were placed in all, and 135,443 filler cells
(fill only, no decap cells) were placed before detailed routing.

3 Run 07
========

Run 07 gave Metal2 an adjustment of 0.3 in place of 0.65 over the crowded
regions and 100 congestion rounds. Overflow rose to 1,048 tracks on 516
edges, so the change was taken back. The route stage now stops before
detailed routing when the congestion report is not empty, which the run 06
route would not pass. The hold repair on global routes that was added to
the route stage for the SRAM inputs has not yet run.

4 Not checked
=============

The clock tree check (``checks/clock_tree.tcl``) did not complete on the
routed layout, and no sign-off run was made. The GDS was merged without
errors (the SRAMs' empty bit-kit cells aside) but no DRC or LVS was run on
it.
