=====================================================
Run 21: ECO 1, reset of the solver accumulator's sign
=====================================================

1 Cause
=======

From an all-unknown start the 1.0 netlist lost its solver state in the
first solve of the clock_stop run in the four-state simulator (28,865 ns),
and reg_irq went unknown at 28,950 ns. The first unknown read into the
solver state is the sign bit of the solver's accumulator, a register
without reset, which the first operation of a solve takes into
align_subtract with a zero addend. The subtract is built as XOR gates on
the addend, so the gate-level sum goes unknown, although the value cannot
change a result (Taimen-HDC design review, finding E1, and top-level test
plan, section 7).

2 Change
========

ECO 1 resets that one bit on the solver's own reset. The patch
``eco/eco1_accumulator_sign.patch`` makes the change in a copy of the RTL
and adds ``+min_resets`` and an unknown-output check to a copy of the
bench. ``flow/eco1.tcl`` opens the routed 1.0 database, finds the register,
checks that its RESET_B is tied high, finds the module's reset source from
the RESET_B nets of the solver's reset registers, and picks the nearest net
of that tree with fewer than eight loads. It moved the pin as follows::

  eco: reset of u_solver from _2156_ Y 0
  eco: RESET_B of u_solver.accumulator\[42\]$_DFFE_PP_ from net1743 to net15268, driver 392.0 um away
  eco: 2 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The stage took 40 s at 8 threads. The new recovery path at the pin, from
the cal_clk reset synchronizer through the solver's reset tree, arrives at
7.22 ns and has +4.19 ns of slack at slow. The changed wires are marked in
``doc/images/eco1_change.png``, drawn by ``flow/eco1_image.tcl`` from the
ECO's DEF: the reset net in yellow, the instance in green and the constant
net that it left in cyan.

3 Sign-off
==========

``signoff run signoff/taimen_hdc_eco1.toml --record`` on the ECO layout of
commit ``2e741f1`` gave SIGNOFF PASS in 51 minutes::

  PASS  frozen       7 of 7 items passed, 1149 s
  PASS  rtl          7 of 7 items passed, 3049 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS taimen_hdc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The [frozen] table keeps ports, pins, pin order, outline, clock tree,
placement and base layers against the 1.0 final DEF. Netlist and logic are
left out, because the change moves a connection and gives a register a
reset. The ECO's own targets, set from the change, and their figures are
given in the table below.

===============  ======  ========
Figure           Target  Measured
===============  ======  ========
cells_added      0       0
cells_removed    0       0
cells_resized    0       0
cells_moved      0       0
nets_rerouted    2       2
===============  ======  ========

The figures that differ from the release run on the 1.0 layout (run 20)
are given in the table below. Every slack and every clock-tree figure
differs by under 0.1 ps.

============================  ================  ================
Figure                        1.0 (run 20)      ECO 1 (run 21)
============================  ================  ================
Synthesized cells             133,437           133,540
Timed endpoints               46,978            46,979
Wire length                   6,947,559 um      6,947,836 um
Vias                          1,093,682         1,093,694
Power, workload               79.068 mW         79.068 mW
Worst setup / hold            +0.496 / +0.065   +0.496 / +0.065
Mutants, all / at the ports   29 / 26 of 30     28 / 25 of 30
Lines / branches covered      97.78 / 96.95%    97.79 / 96.96%
============================  ================  ================

The synthesized cells are those of the patched RTL's own synthesis, the
reference of the equivalence proof, and not of the layout, whose cells are
those of release 1.0. The mutants check draws again on the ECO's RTL. Its
survivors are 4 and 8 over all modules and 96 and 102 in control logic, and
the nine runs at the ports also miss 12, 18 and 22. Mutant 4 is
equivalent (Taimen-HDC top-level test plan, sections 6 and 7), but its
proof was left undecided in this run, so it counted as a survivor. This
record first concluded that the release bar of 26 at the ports could not be
met by this draw. Run 23 showed otherwise: where the proof of mutant 4
finishes, the mutant is replaced, and the nine runs catch 26 of 30 (run 23,
``23_eco1_release.rst``).

4 Own checks
============

The ECO's own checks gave the results in the table below.

===========================  ===============================================
Check                        Result
===========================  ===============================================
four-state netlist           clock_stop, calibration and resets pass on the
                             routed ECO netlist with every reset at its
                             minimum length; the routed 1.0 netlist fails
                             clock_stop on reg_irq (``-bad``)
accumulator start            one trace for five start values in clock_stop,
                             calibration and cases at seeds 1, 2 and 3
equivalence                  the routed ECO netlist equal to the patched
                             synthesis, and that to the patched RTL; the 1.0
                             netlist is not paired (exit 2, the sign
                             register's reset differs)
phase tolerance              0.372 ns late, 0.201 ns early, as on 1.0
latency                      6 register stages in every lane
scan shift                   16 chains, 1,468 shifts, every chain matched
===========================  ===============================================

The routed-layout, clock-tree and reset-release checks and the hand-off
views of the ECO layout are run by ``make signoff`` (run 22).
