=============================================
Runs 17 and 18: clock roots and the scan feed
=============================================

1 Cause
=======

In run 16 scan_clk missed both clock-tree limits at slow_1p08V_125C, with
3.746 ns of insertion against 2.7 ns and 1.551 ns of skew against 0.7 ns.
scan_clk reached the three root muxes over a net that placement repair had
buffered as data, 0.87 to 1.66 ns long, and the placer had put the cal root
mux in the middle of the die (1,662 um, 1,206 um), far from cal_clk's pin.
The cal tree alone took 2.435 ns from its pin, so scan_clk had about
0.26 ns left for the feed to that mux.

2 Fix
=====

The placement stage now finds each root mux from its clock port (the mux
whose A0 input the port drives) and fixes it beside the pin, smp_clk on the
south edge and cal_clk and reg_clk on the west edge. scan_clk moves beside
cal_clk and drives the cal mux directly. A sg13g2_buf_16 at its pin feeds
two branches of sg13g2_buf_16 repeaters every 450 um, north to the reg mux
(2 repeaters over 846 um) and south then east to the smp mux (6 over
2,288 um). The feed cells are fixed, their nets are marked as clock nets
and kept out of repair, and a 30 um strip along the west edge is left open
in the corridor blockages for them. In the ECO, on the extracted routed
layout, each branch gets delay cells at its mux until its latest sink lies
within 0.08 ns of the latest sink of any domain. A first try with
sg13g2_buf_8 repeaters every 250 um took 1.5 ns for the smp branch at
placement, which left no room for the smp tree behind it.

Run 17 (4 threads) met every tree limit but missed setup on cal_clk by
0.218 ns. Its worst path ran from the solver's update logic into
staging[151], whose input carried 1.05 ns of hold delay cells. They had been
put there for the store-to-staging path, launched by reg_clk, because the
reg tree ended at 1.57 ns at slow against 2.01 to 2.41 ns for the cal tree.
The report of run 17 shows the hold path:

::

    Startpoint: u_coef_store.store[151]$_DFFE_PP0P_   (reg_clk, fast)
       0.25    1.11 ^ hold31402/X (sg13g2_dlygate4sd3_1)
       0.14    1.29 v hold33729/X (sg13g2_dlygate4sd2_1)
    Endpoint: u_solver.staging[151]$_DFFE_PP_         (cal_clk, slack 0.32)

Run 18 therefore starts the reg tree with one sg13g2_dlygate4sd3_1 at its
root, so that the reg tree ends within the spread of the cal tree and hold
repair of the synchronous paths between the two falls on the register side,
whose paths have twice the period. In the same change the ECO and the
routed-layout check read the SPEF for the shift scenes too. Before, shift
was timed there without wires, and the ECO's shift figures were optimistic.

Run 18 was made at 8 threads from the scripts of commit ``9e9e8df``, in
5 minutes 40 seconds from synthesis to the final database.

3 Results
=========

The clock trees at slow_1p08V_125C on extracted wires are given in the
table below, from ``checks/clock_tree.tcl`` (insertion / skew, in ns).

==========  =============  =============  =============  =============
Clock       Run 16         Run 17         Run 18         Limit
==========  =============  =============  =============  =============
smp_clk     1.436 / 0.258  1.434 / 0.266  1.508 / 0.197  2.7 / 0.5
cal_clk     2.435 / 0.190  2.413 / 0.404  2.456 / 0.315  2.7 / 0.7
reg_clk     1.482 / 0.023  1.574 / 0.061  2.101 / 0.103  2.7 / 0.7
scan_clk    3.746 / 1.551  2.671 / 0.423  2.602 / 0.373  2.7 / 0.7
==========  =============  =============  =============  =============

At fast_1p32V_m40C run 18 gives smp_clk 0.665 / 0.084, cal_clk 1.051 /
0.123, reg_clk 0.938 / 0.034 and scan_clk 1.161 / 0.196. The ECO's scan feed
balance in run 18 added one sg13g2_buf_8 before the smp mux:

::

    scan feed round 0, shift_slow: clock, shift early, shift late, feed offset
    smp_clk     2.152    2.498    0.991
    cal_clk     1.983    2.554    0.088
    reg_clk     2.273    2.602    0.501
    scan feed: sg13g2_buf_8 before u_clk_rst.u_smp_clock_mux.u_cell/A1, 0.104 ns short

The flow's own timing after the ECO is given in the table below, in ns.

=======================  =======  =======  =======
Figure                   Run 16   Run 17   Run 18
=======================  =======  =======  =======
setup smp_clk, slow      +0.253   +0.392   +0.524
setup cal_clk, slow      +0.391   -0.218   +0.170
setup reg_clk, slow      +3.847   +3.962   +3.508
hold, slow               +0.177   +0.108   +0.193
hold, fast               +0.060   +0.038   +0.073
router violations        0        0        0
=======================  =======  =======  =======

Run 17 also carried the RTL of finding C1 of the design review, which drops
32 select flip-flops (133,446 synthesized cells). Runs 17 and 18 were made
in scratch build folders with ``make eco``, so the report stage, the band
figures and the pictures were not made for them, and the sign-off command
did not run on run 17.
