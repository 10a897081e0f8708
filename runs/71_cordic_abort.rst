==============================================================
Runs 71 to 74: release 8.0, an abort during a CORDIC rotation
==============================================================

1 Cause
=======

An abort in MEASURE while the CORDIC was rotating corrupted the next
calibration commit, at every legal ``ORDER``. The CORDIC had no abort input,
and its unit gate (MEASURE, or the cycle of the abort pulse) closed after the
abort edge with the rotation standing. When the gate opened at the next
MEASURE, the held rotation finished at the first edge: it wrote its cos and
sin and raised done at the edge at which the Goertzel bank entered ANGLE and
issued its own start. The bank took that done as the answer to its start and
ran the pass of harmonic 2 with K from the stale result, and the start for
harmonic 3 then restarted the CORDIC, so the right result was never used.
The window is the last cycles of every rotation after the first, for every
abort event: a sample-clock stop, a register reset, and a sample reset
before the capture.

The CORDIC now takes the unit abort and clears its rotation, finish, busy
and done at the abort edge, at which its gate is still open (Taimen-HDC
specification, sections 6.2 and 6.3.3). The read-pending flags of the
capture reader and of the terms port were loaded at the abort edge from the
read enable of another unit and could be left at 1 behind the closed gate,
so that each clocked its output register once when the gate opened again.
Neither changed a result, but both are now cleared by the abort too
(section 9.4). The RTL change is ``fb2182b`` and adds no flip-flop.

2 Tests
=======

The unit testbench ``measure_abort`` (test plan, section 9.3) runs
calibration control, the unit gates, the capture path, the CORDIC, the
Goertzel bank and the normal equations as the top level connects them, at
``ORDER`` = 3, 4 and 5. It aborts in every cycle of every CORDIC rotation of
a measurement, and in one cycle on either side, and compares the next
measurement with the model. It was run on the RTL of ``fb2182b`` and of
release 7.0:

=============  =====  ======================  ======================
Bench          Cases  Release 7.0             ``fb2182b``
=============  =====  ======================  ======================
measure_abort  207    19 passed, 188 failed   207 passed
=============  =====  ======================  ======================

On the release 7.0 RTL an abort three cycles before the end of a later
rotation gave the failing commit of the cause::

  FAIL 3 41 idle: cordic_busy(+1) read_pending(+1); cordic_done before the first start; measure 6209 cycles, reference 6229; bins 24 wrong, 0 not written once, 48 writes; terms 40 wrong, 0 not written once, 0 not read

The main bench's eleven runs and the internal top's three gave the figures
of release 7.0 on the new RTL: latency 8 sample cycles, iteration 9,880
calibration cycles, reapply 21 sample cycles and the clock-stop run 43,134
sample cycles (``--only lock,design,bench`` on ``fb2182b``, and run 72).

3 Runs
======

The runs are listed in the table below. Each had the machine's 15 cores.

=====  ===============================================================================
Run    What
=====  ===============================================================================
71     ``make gds THREADS=8`` of ``fb2182b`` in a build folder of its own
72     sign-off command with ``--record`` on run 71's layout, 8 jobs: SIGNOFF PASS
73     ``make signoff THREADS=8`` from a clean checkout of the release candidate
74     ``signoff run signoff/taimen_hdc.toml --release`` from the same checkout
=====  ===============================================================================

3.1 Runs 71 and 72, the layout
------------------------------

Run 71 laid the block out again from synthesis with the flow of release
7.0, which keeps the outline, pins, macro positions, straps and spare cells
of release 6.0. Synthesis gave 110,934 cells (110,925 by the sign-off
command's count), 291 more than run 65, in the solver (+158) and the
Goertzel bank (+127). The CORDIC itself took 6 cells fewer. The route
stage's global route ended with no overflow and detailed routing with no
violation. The ECO stage's antenna check by
OpenROAD found no gate pin over the rule, so the ECO placed no antenna
buffer::

  eco: antenna round 1, 0 gate pins over the rule

The flow's timing on its extracted wires, before the sign-off::

  slow         setup         0.396      0.000        0
  fast         hold          0.106      0.000        0
  shift_fast   hold          0.084      0.000        0

Run 72, the sign-off of run 71's layout with ``--record``, gave SIGNOFF
PASS in about 29 minutes at 8 jobs::

  PASS  slack        36 of 36 items passed, 327 s
  PASS  antenna      1 of 1 items passed, 142 s
  PASS  mutants      2 of 2 items passed, 1575 s
  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3.2 Runs 73 and 74, the release candidate
------------------------------------------

Run 73 is ``make signoff THREADS=8`` from a clean checkout of commit
``2b146e3``. It rebuilt run 71's layout byte for byte (the DEF's SHA-256
begins ``4a8aff18df7e``) in 2,219 s, at most 14.2 GB. The sign-off command
passed with its goals and record::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off command and own checks passed

Every own check passed. The scan shift traced 16 chains over all 13,483
scan flip-flops, each on one clock root, and matched every chain in 2,020
shifts with the resets released and asserted. The four-state runs of the
routed netlist passed at seeds 1, 2 and 3, and the routed netlist was
proved equal to the RTL. In the same build the five planted-input targets that CI does not run,
``make check-routed-bad``, ``check-clock-tree-bad``,
``handoff-readback-bad``, ``phase-tolerance-bad`` and ``scan-shift-bad``,
each refused its input.

Run 74 is the release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``, at the command's
default core count, with the planted-input targets above running beside it
for its first minute. It failed in 1,430 s, at most 14.1 GB, on the mutants
bar alone::

  FAIL  mutants      1 of 2 items passed, 335 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The draw and its survivors (5, 14, 18, 22 and 23) are those of releases 5.0
to 7.0, so the ``tool:`` row of ``signoff/pending`` still holds of the draw
and stays, with its text naming run 74 (test plan, section 6.7).

3.3 CI
------

``.ci/run`` ran from a fresh clone of ``254022b``, which adds only the text
of the pending row to the release candidate, with an empty HOME, on 15
cores. It passed in 1,306 s, at most 6.6 GB. The unit testbenches gave::

  cal_pause: 96 passed, 0 failed
  commit_race: 20 passed, 0 failed
  measure_abort: 207 passed, 0 failed

and every planted input of ``make ci`` was refused. CI took 1,705 s at
release 7.0, and the cause of the difference was not looked into.

4 Results
=========

The table below compares the layout of release 8.0 (run 71, sign-off run
72, own checks of run 73) with release 7.0 (runs 67 to 69).

==========================================  ===========================  ===========================
Figure                                      8.0                          7.0
==========================================  ===========================  ===========================
Cells at synthesis (sign-off count)         110,925                      110,634
Utilization at start, placed, routed        61.94, 63.82, 65.22%         61.93, 63.83, 65.36%
Worst setup, slow                           +0.747 ns (cal_clk,          +0.267 ns (cal_stop_req)
                                            Goertzel engine 6)
Setup by clock, slow: cal, smp, reg         +0.747, +1.073, +2.952 ns    +0.672, +0.994, +3.719 ns
cal_stop_req input budget, slow             +1.093 ns                    +0.267 ns
Worst hold, fast                            +0.085 ns                    +0.091 ns
Recovery / removal                          +1.438 / +0.293 ns           +1.538 / +0.255 ns
cal_stop_ack output setup, slow             +2.195 ns                    +1.983 ns
cor_data output hold, slow / fast           +0.945 / +0.318 ns           +0.762 / +0.239 ns
Clock-gate enables, setup / hold            +3.218 / +0.439 ns           +3.334 / +0.444 ns
Clock insertion, slow: smp, cal, reg, scan  1.541, 2.099, 1.533, 2.419   1.707, 2.333, 1.821, 2.572
Clock skew, slow: smp, cal, reg, scan       0.329, 0.359, 0.073, 0.386   0.318, 0.287, 0.081, 0.324
Reset release, slow: smp, cal, reg          3.431, 6.070, 7.921 ns       4.172, 6.222, 5.878 ns
Power, workload run, typical                71.57 mW                     72.42 mW
Static IR drop, VDD / VSS                   0.148 / 0.150%               0.140 / 0.119%
Wire length                                 6,374,853 um                 6,614,572 um
reg_clk phase tolerance, fast: late, early  0.449 / 0.198 ns             0.403 / 0.219 ns
==========================================  ===========================  ===========================

The cal_stop_req input budget, the worst setup of release 7.0, gained
0.83 ns. The budget counts from the clock's arrival at the register that
the SDC names, a leaf of the Goertzel bank's gated tree, which arrives at
2.078 ns against 2.377 ns in release 7.0. Hold repair also put no delay
cell on the input, where release 7.0 had 0.585 ns of them. The worst setup is now a cal_clk path
inside Goertzel engine 6, from the sine select of stage A to the product
register. The wire length fell by 3.6% and every tree by 0.15 to 0.29 ns,
which takes back most of what release 7.0 had lost against release 6.0.
The reg reset release, the cal and scan tree skews and the VSS drop grew,
each well within its limit. These changes come from a new synthesis and
placement of nearly the same netlist and were not traced further. The spare
cells stand where they stood in release 7.0: the spare list of run 73 equals
the committed list line for line.

5 Trial of a metal-only change
==============================

``make spare-trial`` on a copy of run 71's routed database found its nets
by query as before, and routed 35 nets again with 2.4 s of incremental
global route and 2.8 s of detailed route, with no router or antenna
violation before or after. ``make spare-trial-signoff`` passed its frozen
check (8 of 8, with 35 nets counted as rerouted), routing (6 of 6) and
antenna checks.

6 Not run or not checked
========================

* The measure_abort bench drives the abort flags straight into calibration
  control and stubs the solver, so the real solver's abort is covered only by
  the top-level bench and the internal top.
* The flow's antenna check by OpenROAD looks at the final layout of the ECO
  stage only. The route stage is checked by the router alone.
* The changes of the wire length, the trees and the VSS drop against release
  7.0 were not traced to a cause.
* The kit's extra DRC and density rules were not run.
