===========================
Run 03: real RTL, ORDER 5
===========================

1 Results
=========

The real RTL at ``ORDER`` 5 gave 173,165 cells and 17,101 registers, against
about 115,000 cells planned. The Goertzel bank alone has 86,799 cells, over
twice its estimate. Setup met every target at placement, but the bands were
full, as the table below shows.

=================  =========  =========
Figure             Result     Target
=================  =========  =========
WNS smp_clk, ns    +0.489     -0.40
WNS cal_clk, ns    -0.276     -0.50
WNS reg_clk, ns    +1.726     -1.0
South band, %      96.1       80
North band, %      96.2       80
=================  =========  =========

Global routing left 155 gcell edges over capacity by 229 tracks, in the
centre of the north band (Goertzel engines) and the south band (lanes 3 and
4, around the sample clock pins). The capture channels were 18% full, as
planned.

2 Cause
=======

Standard-cell area is 2.30 mm2 from synthesis and 2.63 mm2 placed, where the
outline was sized for 1.9 mm2. The project's floorplan check failed on band
use alone. To hold 70% in the south and north bands at this size the die
would need about 2,880 x 2,200 um.

3 Not checked
=============

No clock tree, no hold repair, no routing. Scan chains are not stitched.
