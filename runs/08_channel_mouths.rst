====================================
Run 08: channel mouths and corridors
====================================

1 Cause
=======

Global routing of the run 05 placement overflowed on vertical gcell edges
at the south mouth of the channel between capture macros 3 and 4 (x 1,600
to 1,740 um, y 446 to 475 um), at both mouths of channel 0_1 and in the
edge corridors west of macro 0 and east of macro 6. The route stage read
the same picture with 215 edges and 366 tracks::

  Metal2   347455   187448   53.95%   0 / 4 / 349
  Metal4   849817   296763   34.92%   0 / 2 / 17
  Tightest area (1656.0, 446.4) (1684.8, 475.2) um: 95% of what detailed routing can fill

Two things put wires there. First, placement repair gives every tied pin of
a capture macro its own tie cell (1,999 were added). Those cells were in no
channel group, so the legaliser kept them out of the fenced channels, and
they landed in the free rows at the channel mouths (macro 0's at y 1,175
to 1,183 um). Each one then ran a wire up the channel to its pin, and
channel 3_4 serves the pins of two macros. Second, the placer filled the
mouth rows and the 46 um corridors at the die edges with logic, whose pins
took Metal2 where every wire between the south and north bands must climb.

2 Fix
=====

Placement (``flow/place.tcl``) now puts hard placement blockages over the
rows between the south band and the capture band, between the capture band
and the north band, and over the two edge corridors, 2 um short of each
band (``mouth_clearance``). After repair, ``gather_channel_cells``
(``flow/common.tcl``) adds to a channel's group every ungrouped cell whose
connections all lie in that channel, the tie cells among them, so that the
legaliser puts them beside their pins.

3 Results
=========

Every run below is ``make report image check-floorplan THREADS=8``. The
floorplan check passed on each. The table gives the trials that decided
the fix.

=====  ==========================================================  ===========  ============
Run    Change                                                      cal_clk, ns  GR edges/
                                                                                tracks
=====  ==========================================================  ===========  ============
05     none (placement report)                                     -0.037       133 / 208
08a    blockages before global placement, every cell on a          -2.389       8 / 8
       capture macro's nets gathered
08b    as 08a, placement density 0.74 in place of 0.62             -3.518       73 / 95
08c    blockages after global placement                            -26.912      593 / 725
08d    blockages before global placement, tie cells gathered       -2.389       2 / 2
v1     as 08d, without the blockage at the north mouths            -2.139       6 / 6
08     as 08d, cells gathered by their connections                 -2.389       5 / 5
=====  ==========================================================  ===========  ============

In 08c the legaliser moved cells up to 982 um out of the blocked rows, and
the cells gathered in 08a included Goertzel engine logic, which is why both
were dropped. The placement of run 08 is compared with run 05 below.

==================  =========  =========  =========
Figure              Run 05     Run 08     Target
==================  =========  =========  =========
WNS smp_clk, ns     +0.592     +0.341     -0.40
WNS cal_clk, ns     -0.037     -2.389     -0.50
TNS cal_clk, ns     -0.038     -466.807
WNS reg_clk, ns     +3.299     +3.401     -1.0
Hold slow, ns       -0.617     -0.608
Hold fast, ns       -0.253     -0.248
South band, %       69.8       71.9       80
North band, %       70.2       73.5       80
GR overflow edges   133        5
GR overflow tracks  208        5
==================  =========  =========  =========

4 Open
======

The calibration clock misses its placed target by 1.9 ns. The worst path
stays inside Goertzel engine 1 (``stage_b_cos[0]`` to ``bin_buffer[2][45]``),
through weak cells driving 0.14 to 0.20 pF of wire. Global placement is
the same run for run, and the timing-driven result swung from -0.04 to
-3.5 ns with small changes of its free area, so the engines' spread over
the north band, not the blockages, is taken to be the cause. A placement
region per engine, as proposed after run 05, was not tried.
