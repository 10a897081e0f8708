=====================================================
Run 25: shared Goertzel bank and solver multiplier
=====================================================

1 Change
========

Release 2.0 shares the Goertzel multipliers (specification, section 6.3).
At ``ORDER`` = 3 each of four engines runs the six recurrences of two lanes
on one 18 x 36 and one 16 x 12 multiplier, with C = 6 cycles per sample.
``ORDER`` = 4 has one lane and one slot per engine, and ``ORDER`` = 5 and 6
keep the two slots per lane of release 1.1. The solver's two multiply stages
now share one 32 x 16 multiplier, since its operations issue at least three
cycles apart (section 6.5). The RTL of commits 1203a46 and 9175994 was
synthesized with ``make synth``, as given in the table below.

==================  ===============  ===============
Figure              Release 1.1      Release 2.0
==================  ===============  ===============
Goertzel bank       74,494 cells     28,244 cells
Solver              14,092 cells     12,004 cells
Block               133,437 cells    83,635 cells
Registers           10,772           10,038
Cell area           1,671,752 um2    1,175,790 um2
==================  ===============  ===============

The cell areas are without the macros and before scan.

2 Unit testbenches
==================

``tests/unit/measure/run.sh`` (capture, bank and normal equations against
the model) passed at every ``ORDER``, every bin and term equal bit for bit::

  FIGURE measure_cycles 6229     ORDER 3: 137 passed, 0 failed
  FIGURE measure_cycles 6238     ORDER 4: 265 passed, 0 failed
  FIGURE measure_cycles 6255     ORDER 5: 433 passed, 0 failed
  FIGURE measure_cycles 7816     ORDER 6: 641 passed, 0 failed

The first build failed at ``ORDER`` = 3 on 8 bins (lanes 1, 3, 5 and 7,
recurrence 0, real part), because the copy of the second lane's corrected
sample was taken when the next sample loaded, and sample 511 has no next
sample. The copy is now taken with the last power of the chain.
``tests/unit/solver/run.sh`` passed its 24 cases at ``ORDER`` = 3 to 6
with the cycle counts of release 1.1.

3 Top-level testbench
=====================

``signoff run signoff/taimen_hdc.toml --only bench`` passed 14 of its 15
runs at ``ORDER`` = 3. The workload run failed::

  fail run/test=workload,seed=1: BENCH FAIL at 171030.0 ns: cor_valid low in -1 of 21250 cycles
  FIGURE samples_per_cycle 8.000
  FIGURE iteration_cycles 8492
  figures: bench_reapply_cycles=20 bench_stop_run_cycles=38975

A count of -1 means one valid word more than sample edges, which no design
can produce. The locked bench counts sample edges at the rising edge and
valid words at the falling edge. It opens its window at a falling edge, in
the same time step as the count of valid words, and closes it at an instant
of the register clock after the second ITER_DONE. Where that instant falls
in the second half of a sample cycle, the last word is counted and its edge
was counted before the window opened, so the two counts differ by one. The
release 1.1 RTL closes the window in the first half at ``ORDER`` = 3, and in
the second half at ``ORDER`` = 6, where it fails the same way (``cor_valid
low in -1 of 39741 cycles``). Seeds 1 to 6 all fail on release 2.0 and all
pass on release 1.1 at ``ORDER`` = 3. With the window opened and closed 1 ns
after a falling edge of the sample grid, in a scratch copy of the bench,
seeds 1 to 3 pass on both releases, and the release 1.1 RTL passes at
``ORDER`` = 6. The locked bench is not changed, and neither is the design's
timing. The run stands in ``signoff/pending`` until the bench is mended.

Coverage and mutants refuse to run while a bench run fails. With the mended
scratch copy of the bench and the RTL of commit 9175994, ``signoff run
--only bench,coverage,mutants -j 4`` gave::

  PASS  bench        15 of 15 items passed, 71 s
  PASS  coverage     3 of 3 items passed, 71 s
        note: lines: 97.5% by the design's own bench alone, which is what binds at a release
        note: branches: 96.6% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 360 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release

The draw holds 32 mutants in all and 22 in control. Mutants 3 and 17 (all)
and 101 and 110 (control) were proved equivalent in that run. Of the other
30, the benches caught 28, 25 of them at the ports. Mutants 11, 18 and 21
were caught only by the internal bench's checkers. The survivors are given
in the table below.

======  ====================================================  ================================================
Mutant  Change                                                Reason
======  ====================================================  ================================================
6       divide_count bit 2 stuck at 0 in the compare with 33  Equivalent: the count never passes 34, proved by
                                                              ``make check-solver-count``, but not within the
                                                              sign-off's proof bound
10      bit 8 of engine 3's COS copy stuck at 1               The bench's tones give COS bit 8 = 1 at every
                                                              harmonic but bin 111's third, and those runs
                                                              have MU_SHIFT = 2, which rounds the change away
96      SRC_REG compare in the hazard stuck at 1 (control)    By reading the RTL: it can only add stall cycles
                                                              before an issue, and the bench checks no solve
                                                              length
102     CORDIC finish inverted in the quadrant map (control)  By reading the RTL: the outputs then follow the
                                                              rotation and settle on the same final values one
                                                              cycle after it ends, and the bank takes them only
                                                              at the start of a pass, before the next rotation
======  ====================================================  ================================================

At the ports the draw gives 25 of 30, under the release bar of 26. No port
test for mutant 10 was written, because every tone and MU_SHIFT of the
bench is fixed in the locked file. The reasons for 96 and 102 come from
reading the RTL, and no run shows them.

4 Other checks
==============

``make four-state`` (RTL four-state run from reset) gave ``XCHECK PASS:
271 checks, no unknown control output``. ``make random-starts`` passed every
run at seeds 9, 32, 39, 1, 2 and 4, and ``make accumulator-start`` gave one
trace over five start values in every case.

5 ORDER 3 to 6
==============

Copies of the RTL with the default ``ORDER`` changed were built with the
simulator and run with the locked bench, seed 1. The figures are in
``runs/order_from_cell_count.rst``. Every run passed at ``ORDER`` = 4 and 5.
At ``ORDER`` = 6 the clock_stop run took 65,030 sample cycles, over its limit
of 50,000, and the workload run failed on the window count. The release 1.1
RTL at ``ORDER`` = 6 gives the same two failures with the same figures, since
the bank is unchanged at that order (Taimen-HDC design review, finding G1).
