=====================================================
Run 31: release 2.0 on the mended workload bench
=====================================================

1 Setup
=======

The workload run of the testbench now opens and closes its window one
nanosecond after a falling edge of the sample grid, so that the window holds
whole sample cycles (Taimen-HDC top-level test plan, section 8). The bench
file is taken unchanged (sha256 ``1fefc949b501e089...c862ec045``), and no
other run or check of the bench differs from release 1.1. The limits now
give the derived outline as the die-area goal and 102,222 cells as the size
figure.

``make gds THREADS=8`` followed by ``signoff run signoff/taimen_hdc.toml
--record`` and every own check of ``make signoff`` ran from a clean checkout
of commit d72d4cc, on 15 cores with the sign-off command at its default core
count. The whole took 1,634 seconds (27 minutes): the flow 3, the sign-off
command 19 and the own checks 5. The final DEF is run 27's byte for byte
(sha256 ``10563c6cfd590b8e...``).

2 Result
========

The sign-off command ended::

  PASS  bench        15 of 15 items passed, 35 s
  PASS  gatesim      18 of 18 items passed, 482 s
  PASS  mutants      2 of 2 items passed, 496 s
  PASS  power        6 of 6 items passed, 614 s
  PASS  ir           2 of 2 items passed, 864 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed. The items that stood open behind the workload run
are given in the table below with their figures from this run.

=====================  ===============================================================
Check                  Run 31
=====================  ===============================================================
bench                  9 of 9 runs, samples_per_cycle 8, iteration_cycles 8,494,
                       latency_cycles 6, reapply_cycles 20, stop_run_cycles 38,975
gatesim                18 of 18, both workload runs included, on the synthesized and
                       the final netlist
coverage               lines 97.5% (1,291 of 1,324), branches 96.6% (577 of 597)
mutants                28 of 30 over all modules, 18 of 20 in control; the main bench
                       alone 25 of 30 and 18 of 20; proved equivalent 3, 17, 101, 110
power                  69.92 mW at the typical corner on the workload run
ir                     VDD 0.127%, VSS 0.117%
goals                  all six, latency margin 2 cycles
=====================  ===============================================================

The run is the evidence that release 2.0 keeps release 1.1's function at
the ports. The figures are recorded in ``runs/signoff.csv``.

The mutation check passes its sign-off bars with the internal top. Only the
main bench counts at a release, and there it caught 25 of 30 against the bar
of 26: the survivors at the ports were 6, 10, 11, 18 and 21. Mutant 10 is
answered by a new run of the bench (test plan, section 6.2).

3 Seeds and release 1.1
=======================

The workload run was repeated from the bench build of the sign-off command
with seeds 1 to 6, and each ended with BENCH PASS (samples_per_cycle 8,
iteration_cycles 8,492 or 8,494). The release 1.1 RTL (a checkout of
618b2a0 with this bench) passed the bench's nine runs at ``ORDER`` = 3,
``--only design,bench``, with iteration_cycles 4,374 and stop_run_cycles
18,396.
