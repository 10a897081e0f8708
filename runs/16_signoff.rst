======================================
Run 16: whole sign-off run, both modes
======================================

1 Run
=====

The whole sign-off command ran on the routed layout of run 16 as ``signoff
run signoff/taimen_hdc.toml -D flow=run16 --record``, at commit ``e3bf2a3``
with the pending list of the commit before it, in 54 minutes on ten cores.
Both modes (func and shift) were timed at the slow, typical and fast
corners. The kit's extra DRC rules were left out (``[decks] extra_rules =
false``), as a release of this size does. ``runs/signoff.csv`` holds the 20
main figures that this run wrote for the ``record`` check of later runs.

2 Results
=========

The outcome of every check is given in the table below.

============  =======  ======================================================
Check         Result   Figure or cause
============  =======  ======================================================
lock          PASS
design        PASS     14 of 14 items
bench         PASS     15 of 15 items, nine runs
coverage      PASS     lines 97.5%, branches 96.6%
size          PASS     133,484 synthesized cells
placement     PASS
structure     PASS     7 of 7 items
grid          PASS     7 of 7 items
antenna       PASS
crossings     PASS     9 of 9 items
macros        PASS     15 of 15 items
equiv         PASS     6 of 6 items
parasitics    PASS
electrical    FAIL     every limit met; the check failed only because the
                       pending row of run 15 was still listed
slack         PASS     36 of 36 items; worst setup +0.196 ns, worst hold
                       +0.049 ns (func, fast)
corners       PASS     12 of 12 items
gatesim       PASS     18 of 18 items, synthesized and routed netlists
mutants       OPEN     25 of 30 caught (83.3%, bar 85%), listed
power         PASS     81.2 mW in the workload run
constrained   PASS     19 of 19 items
clocks        PASS     13 of 13 items
exceptions    PASS
sdc           PASS     23 of 23 items
ir            PASS     0.13% (1.55 mV), fed over the block's TopMetal2 pins
routing       PASS     6 of 6 items, 0 router violations
lvs           PASS     12 of 12 items, the kit's SRAMs as black boxes
drc           PASS     main, back-end and well rules; extra rules not run
rtl           PASS     7 of 7 items
goals         PASS     5 of 5 items
============  =======  ======================================================

The slack figures by mode and corner are given in the table below, in ns.

======  ==================  ========  ========
Mode    Corner              Setup     Hold
======  ==================  ========  ========
func    slow_1p08V_125C     +0.196    +0.251
func    typ_1p20V_25C       +1.603    +0.114
func    fast_1p32V_m40C     +2.422    +0.049
shift   slow_1p08V_125C     +18.426   +0.349
shift   typ_1p20V_25C       +21.870   +0.209
shift   fast_1p32V_m40C     +23.738   +0.116
======  ==================  ========  ========

Excerpts of the report::

  FAIL  electrical   19 of 20 items passed, 672 s
          fail pending/*: nothing fails under the pending row taimen_hdc:electrical:*: remove the row
  OPEN  mutants      1 of 2 items passed, 857 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  drc          3 of 3 items passed, 2721 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  SIGNOFF FAIL taimen_hdc (not signed off): 27 passed; failed: electrical; open: mutants;
          not applicable: frozen, rebuilt, levels, faults, record

3 What followed
===============

The electrical row was removed from ``signoff/pending``. ``make signoff`` was
then run from a clean checkout of commit ``0c3d0ee`` (THREADS = 8): it
rebuilt the flow from synthesis to GDS and the hand-off views, ran the whole
sign-off command and every own check, in about 65 minutes. The rebuilt
layout gave the same flow timing as run 16, and the command ended::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF OPEN taimen_hdc (not signed off): 29 passed; open: mutants;
          not applicable: frozen, rebuilt, levels, faults

Every own check passed except the clock-tree check, which failed on
scan_clk at slow (3.746 ns of insertion, 1.551 ns of skew) as on run 16. The clocks check
reports 3.30 ns of clock latency and 1.51 ns of skew over all clocks, which
is the scan_clk tree of the project's clock-tree check (section 4 of
``runs/15_port_buffers_eco.rst``); the command sets no limit on either, and
the miss stands in ``signoff/pending`` under ``clock_tree``.
