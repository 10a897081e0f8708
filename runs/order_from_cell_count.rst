==============================
Setting ORDER from cell count
==============================

The first synthesis of the whole RTL was run at every legal ``ORDER`` to set
the parameter nearest the planned 115,000 cells. Each run is ``make synth
ORDER=n VARIANT=on THREADS=3`` at the commit that added calibration control
(slow corner library, kit LEF, flat, before scan and layout). The counts by
top-level instance are read from ``build/flow/on/synth/cells_by_unit.csv``.

====================  ========  ========  ========  ========
Unit                  ORDER 3   ORDER 4   ORDER 5   ORDER 6
====================  ========  ========  ========  ========
u_evaluator             30,280    40,965    51,461    62,512
u_goertzel_bank         74,494    83,260    86,799    89,292
u_solver                14,092    16,124    18,512    21,444
u_normal_eq              6,346     6,351     6,276     6,328
u_regs                   2,184     3,022     3,854     4,644
u_coef_store             1,312     1,921     2,557     3,149
u_cordic                 1,510     1,498     1,513     1,529
u_capture_wr               804       805       811       804
u_capture_rd               748       752       750       746
u_cal_ctrl                 168       177       168       165
others                     428       453       464       531
total                  132,366   155,328   173,165   191,144
====================  ========  ========  ========  ========

Diagnosis
=========

The plan estimated 112,000 cells at ``ORDER`` = 5. The evaluator came in near
its estimate (51,461 against 46,000). The Goertzel bank is 2.3 times its
estimate (86,799 against 38,000), because each engine holds two full 18 x 36
multipliers for the K s products and two 16 x 12 multipliers for the powers,
about 10,800 cells an engine, and the kit has no full-adder cell. The solver is
2.6 times its estimate (18,512 against 7,000): its floating-point datapath
needs normalizers and a 32 x 16 multiplier beside the divider. The bank barely
shrinks with ``ORDER``, since its two multiply-adds per engine are fixed by the
clock-stop run length.

Decision
========

``ORDER`` = 3 is the legal value nearest 115,000 cells (132,366, 15% over).
It is also the only value that leaves room for scan, the clock trees and
repair under the roughly 150,000 cells that the sign-off fits on this machine
at 130 nm. ``ORDER`` is now 3 by default in ``taimen_hdc`` and in the
Makefile. The size overrun of the bank and the solver against the plan stays
open; a smaller engine multiplier (for instance multiples of K shared by all
engines in a pass) was not tried.

Release 2.0
===========

After the Goertzel multipliers were shared (specification, section 6.3),
the whole RTL was synthesized again at every legal ``ORDER``, with ``make
synth ORDER=n`` (variant ``main`` at ``ORDER`` = 3, ``o4`` to ``o6`` elsewhere, THREADS
2 to 4) at commit 1203a46. The counts by top-level instance are read from
``cells_by_unit.csv`` as before. The iteration and the clock-stop run come
from the workload and clock_stop runs of the top-level testbench, seed 1, on
copies of the RTL with the default ``ORDER`` changed, in calibration and
sample cycles (run 25).

====================  ========  ========  ========  ========
Unit                  ORDER 3   ORDER 4   ORDER 5   ORDER 6
====================  ========  ========  ========  ========
u_evaluator             30,063    40,831    51,393    62,229
u_goertzel_bank         28,269    49,680    87,732    90,203
u_solver                13,927    15,951    18,567    21,393
u_normal_eq              6,229     6,247     6,276     6,312
u_regs                   2,185     3,036     3,852     4,675
u_coef_store             1,310     1,874     2,553     3,155
u_cordic                 1,516     1,515     1,505     1,518
u_capture_wr               807       816       814       809
u_capture_rd               747       746       750       750
u_cal_ctrl                 182       186       183       172
others                     442       509       468       516
total                   85,677   121,391   174,093   191,732
registers               10,038    13,482    17,641    20,267
Iteration                8,492     9,880    11,822    15,888
Clock-stop run          38,975    43,128    49,211    65,030
====================  ========  ========  ========  ========

The bank shares two lanes to a slot at ``ORDER`` = 3, one lane to a slot at
4, and keeps two slots per lane at 5 and 6, where its count is within 1% of
the first synthesis. The bank at ``ORDER`` = 3 is 38% of release 1.1's, under
the target of 37,000 cells, and the block is 64% of its size.

``ORDER`` = 4 is now the legal value nearest the planned 115,000 cells
(121,391, 6% over). ``ORDER`` stays 3 in release 2.0, because the release
keeps the function of release 1.1 at every port. At ``ORDER`` = 6 the
clock-stop run exceeds its 50,000-cycle limit, as the release 1.1 RTL does
at that order (Taimen-HDC design review, finding G1), and the block is over
the 150,000 cells that the sign-off fits on this machine at 130 nm.

Release 3.0
===========

Release 3.0 is built at ``ORDER`` = 4. The whole RTL was synthesized at that
order with ``make synth`` (variant ``main``, 8 threads) at commit 3a1f807,
which changed the default, and the counts by top-level instance are read
from ``cells_by_unit.csv`` as before. They are given in the table below
beside run 25's column for ``ORDER`` = 4.

====================  ========  ===========  ========
Unit                  Run 25    Release 3.0  Change
====================  ========  ===========  ========
u_evaluator             40,831       40,785       -46
u_goertzel_bank         49,680       49,672        -8
u_solver                15,951       14,120    -1,831
u_normal_eq              6,247        6,242        -5
u_regs                   3,036        3,025       -11
u_coef_store             1,874        1,919       +45
u_cordic                 1,515        1,509        -6
u_capture_wr               816          807        -9
u_capture_rd               746          748        +2
u_cal_ctrl                 186          189        +3
others                     509          468       -41
total                  121,391      119,484    -1,907
registers               13,482       13,482         0
====================  ========  ===========  ========

Run 25 synthesized copies of the RTL from before the solver shared its
32 x 16 multiplier (commit 9175994), which now saves 1,831 cells at this
order. Every other unit is within 50 cells of run 25.

``ORDER`` = 4 is the legal value nearest the planned 115,000 cells (119,484,
4% over). Release 2.0 at ``ORDER`` = 3 had 83,710 cells at sign-off, 27%
under, and ``ORDER`` = 5 stays at 174,093 (run 25), over the 150,000 cells
that the sign-off fits on this machine. ``ORDER`` = 6 remains illegal
because of its clock-stop run. ``ORDER`` is now 4 by default in
``taimen_hdc`` and in the Makefile. At this order the sign-off testbench
measures a latency of 8 cycles (limit 10), an iteration of 9,880
calibration cycles (limit 18,000) and a clock-stop run of 43,134 sample
cycles (limit 50,000). The layout of run 35 signed off with +0.229 ns of
setup slack and +0.051 ns of hold slack.
