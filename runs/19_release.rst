=======================================================
Run 19: release 1.0, make signoff from a clean checkout
=======================================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit ``4fba3df`` (THREADS
= 8), beside the project's shared lock folder, with ``build/`` linked to an
empty folder. It rebuilt the flow from synthesis to GDS, the hand-off views
and their read-back, ran the whole sign-off command and then every own
check, in 68 minutes. The final DEF is byte for byte that of run 18, and the
``record`` check found every main figure equal to run 18's. The command
ended::

  PASS  mutants      2 of 2 items passed, 371 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
  PASS  slack        36 of 36 items passed, 556 s
  PASS  gatesim      18 of 18 items passed, 742 s
  PASS  drc          3 of 3 items passed, 2882 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 3236 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ...
  sign-off command and own checks passed

An earlier clean run of commit ``7b3d338``, without case 6 of the cases run,
was stopped after its slack, gatesim and clocks checks had passed, so that
the release would hold case 6.

2 Sign-off results
==================

Every check of the command passed, with the figures of run 18
(``runs/18_signoff.rst``): worst setup +0.496 ns, worst hold +0.065 ns, IR
drop 0.125% on the worse rail, 79.1 mW, 133,437 synthesized cells,
coverage 97.8% of lines and 96.9% of branches. The mutants check caught 29
of 30 over all modules and 18 of 20 in control logic, and the nine runs at
the ports alone caught 26 and 18. The survivors were 8 (proved out of reach
by ``make check-solver-count``), 96 and 102.

The worst slack of each mode and corner is given in the table below, in ns.

======  ==================  ========  ========
Mode    Corner              Setup     Hold
======  ==================  ========  ========
func    slow_1p08V_125C     +0.496    +0.289
func    typ_1p20V_25C       +1.903    +0.135
func    fast_1p32V_m40C     +2.607    +0.065
shift   slow_1p08V_125C     +19.575   +0.316
shift   typ_1p20V_25C       +22.598   +0.190
shift   fast_1p32V_m40C     +24.216   +0.113
======  ==================  ========  ========

3 Own checks
============

The clock trees of the clock-tree check are given in the table below
(insertion / skew in ns, late arrivals on extracted wires, macro clock pins
included).

==========  =============  =============  =============
Clock       Slow           Fast           Limit
==========  =============  =============  =============
smp_clk     1.508 / 0.197  0.665 / 0.084  2.7 / 0.5
cal_clk     2.456 / 0.315  1.051 / 0.123  2.7 / 0.7
reg_clk     2.101 / 0.103  0.938 / 0.034  2.7 / 0.7
scan_clk    2.602 / 0.373  1.161 / 0.196  2.7 / 0.7
==========  =============  =============  =============

The other own checks gave the results in the table below. Each passed.

======================  =======================================================
Check                   Result
======================  =======================================================
routed layout           no unconstrained endpoint, unmatched query, illegal
                        macro, loose supply, unrouted net or router violation
floorplan               utilization, keep-outs, pin sides, macro orientation,
                        chains and routing layers as set
utilization             61.78% at the start, 62.97% placed, 64.28% routed
reset release           smp 2.771 ns of 8, cal 8.803 of 10 (recovery +2.846),
                        reg 7.780 of 20 (recovery +13.326)
latency                 6 register stages in every lane, limit 8
scan shift              16 chains of 648 to 734 flip-flops, 1,468 shifts with
                        resets released and asserted, every chain matched
four-state              no control output unknown after reset
equivalence             the routed netlist equal to the synthesized one and
                        that to the RTL (two proofs, exit 0)
random starts           clock_stop, calibration, resets, commit_resets and
                        scan at seeds 9, 32, 39, 1, 2 and 4
divider count proof     passed by k-induction
hand-off read-back      the library and all six mode and corner sessions
                        passed, and the four planted faults were refused
======================  =======================================================

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes in DRC and LVS.
