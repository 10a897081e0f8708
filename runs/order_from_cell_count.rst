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
