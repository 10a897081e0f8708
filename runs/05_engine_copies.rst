======================================
Run 05: schedule copied per engine
======================================

1 Cause and fix
===============

Run 04 missed the calibration clock by 1.646 ns. Every failing path started
at one of the Goertzel bank's shared schedule registers (``stage_a_cos``,
``stage_a_sin``, ``stage_a_first``) and ended in the multipliers of all eight
engines, across the whole north band, with 5 ns of buffers and wire.

The bank now keeps one copy of the schedule registers, the capture read delay
and the pass coefficients (K, cos, sin) inside each ``g_engine[l]`` block, fed
from the same next-state logic. Behaviour is unchanged: the measurement unit
test passes at ``ORDER`` 3 and 5 with the same cycle counts (137 and 433
checks, none failed; 2,111 and 6,255 cycles). The register count rises by
about 8 x 60 flip-flops, and synthesis gives 133,493 cells against 132,366.

2 Results
=========

The run is ``make report image check-floorplan THREADS=8`` on the floorplan
and settings of run 04. Placed timing is at slow_1p08V_125C with 5% derates and
the locked uncertainty, ideal clocks, before the clock tree.

=================  =========  =========  =========
Figure             Run 04     Run 05     Target
=================  =========  =========  =========
WNS smp_clk, ns    +0.576     +0.592     -0.40
WNS cal_clk, ns    -1.646     -0.037     -0.50
TNS cal_clk, ns    -167.083   -0.038
WNS reg_clk, ns    +3.938     +3.299     -1.0
South band, %      69.6       69.8       80
North band, %      69.7       70.2       80
GR overflow edges  269        133
=================  =========  =========  =========

The worst placed path now stays inside one engine::

  u_goertzel_bank.g_engine[1].stage_a_sin -> g_engine[1].u_engine.g_slot[1].product_q[36]
  slack -37 ps, logic 5351, buffers 1565, wire 2100, distance 80 um, length 1935 um

Its wire runs 24 times the distance between its ends, because the engine's
cells are spread over a wide part of the north band. With global-route
parasitics the same path reads -0.29 ns. Global routing leaves 133 gcell edges
over the adjusted capacity by 208 tracks in all, the tightest at the mouth of
the channel between capture macros 3 and 4 (y about 465 um) and at the east
end of the capture band; no area is above 100% of what detailed routing can
fill.

3 Next
======

A placement region per engine in its lane's slice of the north band would
shorten the engine's own wires. Hold is not repaired yet (-0.617 ns slow,
-0.253 ns fast before repair), and no clock tree exists.
