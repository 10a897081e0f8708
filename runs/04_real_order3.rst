===========================
Run 04: real RTL, ORDER 3
===========================

1 Results
=========

At ``ORDER`` 3 the design has 132,366 cells and 10,772 registers, and both
logic bands are about 70% full, so the floorplan check passes. The
calibration clock, however, now misses its target, as the table below shows.

=================  =========  =========  =========
Figure             Run 03     Run 04     Target
=================  =========  =========  =========
WNS smp_clk, ns    +0.489     +0.576     -0.40
WNS cal_clk, ns    -0.276     -1.646     -0.50
TNS, ns            -2.191     -167.083
WNS reg_clk, ns    +1.726     +3.938     -1.0
South band, %      96.1       69.6       80
North band, %      96.2       69.7       80
GR overflow edges  155        269
=================  =========  =========  =========

2 Cause
=======

Every failing path lies in the Goertzel bank. The worst run from the bank's
shared registers (``stage_a_cos``, ``stage_a_sin``, ``stage_a_first``) into
the multipliers of all eight engines. The report of failing paths gives, for
the worst one:

::

  u_goertzel_bank.g_engine[2].u_engine.g_slot[1].product_q  from u_goertzel_bank.stage_a_cos
  slack -1646 ps, logic 5567, buffers 2056, wire 3036, distance 328 um, length 3679 um

The logic fits the period. Buffers and wire take 5 ns, because one register
bit drives eight engines spread over the whole north band. The next paths,
inside one engine (``x`` to ``power[2]``), span 950 um. With the bands at 70%
instead of 96% the placer spreads each engine further, which is why run 04
is slower than run 03.

3 Fix for the next run
======================

The shared registers should be copied once per engine in the Goertzel bank,
so that each copy sits beside its engine. Each engine should then be held in
its own slice of the north band by a placement region. The tightest
global-route spot (103%) is at the mouth of the channel between capture
macros 3 and 4, where the coefficient wires to lanes 3 and 4 cross.

4 Not checked
=============

No clock tree, no hold repair, no routing. Scan chains are not stitched.
