============================================================
Runs 32 and 33: release 2.0 from a clean checkout of 2d75f0a
============================================================

1 Setup
=======

Commit 2d75f0a holds the mended workload window of the testbench, the bench's
tenth run (bin175) and the limits of release 2.0. It was cloned into an
empty folder with an empty build folder. Run 32 is ``make signoff
THREADS=8`` there, and run 33 the release run of the sign-off command,
``signoff run signoff/taimen_hdc.toml --release --out
build/signoff/release``, in the same checkout after run 32 had ended. Both
ran on 15 cores with the sign-off command at its default core count. For
the first 13 minutes of run 32, ``make ci`` from a fresh clone of 4475b79
shared the machine (below). Nothing else ran beside run 33.

2 Results
=========

The two runs are given in the table below.

===  ==================================  ========  ====  ==========================================
Run  Command                             Time      Exit  Verdict
===  ==================================  ========  ====  ==========================================
32   ``make signoff THREADS=8``          1,392 s   0     SIGNOFF PASS, 30 passed, record included;
                                                         "sign-off command and own checks passed"
33   ``signoff run ... --release``       974 s     0     SIGNOFF PASS, 30 passed
===  ==================================  ========  ====  ==========================================

The release run ended::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed, 270 s
  PASS  gatesim      20 of 20 items passed
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is run 27's byte for byte (sha256 ``10563c6cfd590b8e...``),
and every figure of the record equals run 31's: setup +0.895 ns, hold
+0.051 ns, power 69.92 mW, IR drop 0.127% (VDD) and 0.117% (VSS), coverage
97.5% of lines and 96.6% of branches, iteration 8,494 cycles. Every own
check of run 32 passed, and the hand-off views were built and read back in
the library step and in both modes at the three corners.

3 Mutants
=========

The mutation check of both runs proved mutants 3, 17, 101 and 110
equivalent. Mutant 3's proof ended in 10.6 s (run 32) and 8.7 s (run 33) of
processor time, against its bound of 17 s, so mutant 31 took its place and
the bin175 run caught it. The main bench caught 26 of 30, the bar, and 18
of 20 in control. The survivors at the ports were 6, 11, 18 and 21, and 96
and 102 in control. Mutants 11, 18 and 21 were caught by the internal top
in run 32.

The bar has no margin. In three of the seven mutants runs of this RTL,
mutant 3's proof did not end within its bound, at 4, 6 and 15 jobs, and the
main bench then caught 25 of 30 (Taimen-HDC top-level test plan, section
6.2). A release run that meets that case fails on the mutants check.

4 CI
====

``make ci`` from a fresh clone of 4475b79, which holds the code and checks
of 2d75f0a, with an empty HOME and ``THREADS=8``, ended with exit 0 after
824 s.
