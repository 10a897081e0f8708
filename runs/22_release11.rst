=============================================================
Run 22: release 1.1, make signoff from a clean checkout
=============================================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit ``08fca30`` (THREADS
= 8), beside the project's shared lock folder, with ``build/`` linked to an
empty folder. It rebuilt release 1.0 from synthesis to GDS and ECO 1 on it,
both DEFs byte for byte those of runs 18 and 21, in 85 minutes. The sign-off
of release 1.0 ended::

  PASS  drc          3 of 3 items passed, 3206 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 3393 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of release 1.0 passed: routed layout, floorplan, clock
trees, utilization, reset release, latency, scan shift, four-state on the
RTL, equivalence, random starts, accumulator start, the divider count proof
and the phase tolerance. Every own check of ECO 1 passed too: routed layout,
clock trees, reset release, latency, scan shift, equivalence against the
patched RTL and its bad input, the four-state netlist runs and their bad
input, the picture, the phase tolerance and the hand-off read-back with its
planted faults, after ``make handoff`` had built the views from the ECO
layout and read them back.

The ECO's sign-off command could not run its checks::

  ERROR design       0 of 1 items passed, 0 s
          error run: design: there is no file build/eco1/design.json
  SIGNOFF FAIL taimen_hdc_eco1 (not signed off): 1 passed; failed: design, bench, ...

The sign-off target of ECO 1 did not depend on the patched copy and its
synthesis, which only the equivalence target built, and in a clean
checkout the sign-off ran before it. Commit ``618b2a0`` adds the
dependency. The checkout was brought to that commit, which changes only
``eco/eco1.mk``, and ``make eco1-signoff`` ran again in it.

2 ECO 1 sign-off
================

``make eco1-signoff`` in the checkout at ``618b2a0`` rebuilt nothing of the
layout (every stage input equal) and gave, 50 minutes after the hand-off
views::

  PASS  frozen       7 of 7 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 2741 s
  PASS  rtl          7 of 7 items passed, 2937 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure lies within 2% of run 21's (the record check). The mutants
check gave 28 of 30 and 18 of 20, 25 of 30 at the ports alone. Every own
check of ECO 1 passed again in the same target, which ended with "ECO 1
sign-off command and own checks passed" after 61 minutes.

3 Release bars on ECO 1
=======================

``signoff run signoff/taimen_hdc_eco1.toml --release`` was started once
beside the clean-checkout run and was stopped by the system's memory limit
(the kernel ended it, as its OOM score had been raised so that the other
run would be kept). It had passed every check up to frozen. No release run
of the ECO's configuration finished in this run. The ordinary runs of the
ECO (runs 21 and 22) noted 25 of 30 at the ports, against a bar of 26, and
this record took that as the figure a release run would give. Run 23 made
the release runs in this checkout at ``618b2a0``: the 25 came from an
undecided proof of mutant 4, and with four cores the release run gave
SIGNOFF PASS with 26 of 30 at the ports (``23_eco1_release.rst``).
