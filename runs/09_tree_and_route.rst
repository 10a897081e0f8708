=========================================
Run 09: tree, route and repair on routes
=========================================

1 Cause and fix
===============

The placement of run 08 was taken through ``make route THREADS=8``. After
the tree, global routing again overflowed at the south mouth of channel
3_4 (93 tracks on 72 edges in run 08d). Hold repair buffers the channel's
own paths into the SRAM data inputs, and those buffers, being in no group,
were legalised outside the fence, each with two wires through the mouth.
The clock tree stage now calls ``gather_channel_cells`` before legalising,
as placement does (602 cells joined).

That left 28 tracks on 24 edges. The route stage now gives Metal2 and
Metal3 an adjustment of 0.45 (``route_adjustments``) in place of 0.65 and
0.5. With 0.5 on Metal2 alone, 4 edges stayed one track over, and 100
congestion rounds did not change that, because the router stopped at its
sixth round either way.

The stop before detailed routing read a stale report: the router writes no
congestion report when there is no overflow, and the one from the run
before was still in the folder. The route stage now deletes it first.

With a clean global route, the repair on global routes in
``flow/route.tcl`` ran for the first time. ``repair_design`` with a 20%
slew margin (``route_slew_margin``) found 23 slew and 1,960 fanout
violations and inserted 771 buffers, and hold repair inserted 362 hold
buffers for 58 endpoints. Cells whose connections all lie in one channel
were gathered again (215) before legalising.

2 Results
=========

Timing is at slow_1p08V_125C for setup and at both corners for hold, with
propagated clocks, and the shift mode timed beside the functional one. The
table gives the global-route overflow of each step.

======  ============================================  ===================
Run     Change                                        GR edges / tracks
======  ============================================  ===================
06      placement of run 05                           215 / 366
08d     run 08 blockages, tie cells gathered          72 / 93
09      gathering in the tree stage                   24 / 28
10      Metal2 adjustment 0.5 at routing              4 / 4
10b     as 10, 100 congestion rounds                  4 / 4
11      Metal2 and Metal3 adjustments 0.45            0 / 0
======  ============================================  ===================

The timing of run 11 at each stage is given below.

=========================  ===========  ============  ==========  ==========
Figure                     After tree   Global route  Repaired    Extracted
=========================  ===========  ============  ==========  ==========
WNS smp_clk, ns            -1.471       -1.356        -1.355      -1.355
WNS cal_clk, ns            -2.184       -1.956        -1.898      -1.898
WNS reg_clk, ns            +0.054       +0.366        +0.362      +0.362
Hold slow, ns              +0.124       -0.441        +0.275      +0.275
Hold fast, ns              +0.052       -0.172        +0.071      +0.071
Hold shift, fast, ns       -0.252       +0.056        +0.088      +0.088
=========================  ===========  ============  ==========  ==========

Detailed routing ended with no violation, and the antenna check after it
found no net or pin violation. The extracted layout has no slew,
capacitance or fanout violation, so the 20 slew misses of run 06 at the
capture SRAM inputs are gone. ``check_wiring`` reports one loop on a
Metal1 net in Goertzel engine 4 (``_02444_``), which the router does not
count as a violation.

3 Open
======

Setup is missed on two clocks. The calibration path is the placed one of
run 08, inside Goertzel engine 1. The sample clock path runs from
``adc_data[6]`` through ten delay cells (5 ns) into ``x_pipe[0][6]``. The
tree stage added them for shift-mode hold, which the timer checks at D
although scan_en selects SCD in shift. The tree stage inserted 4,121 hold
buffers in all. Run 08d, whose tree stage did not gather cells, read
-0.079 ns on smp_clk and -0.579 ns on cal_clk after the tree. Why its
repair left shorter chains on the inputs was not traced.

``make gds`` merged the GDS without errors. No signoff run, DRC, LVS or
clock tree check was made on this layout. The comment above the router's
round limit in ``flow/route.tcl`` was reworded after run 11, so the next
``make route`` runs the stage again.
