=====================================================================
Runs 65 to 70: release 7.0, pause events and the software commit edge
=====================================================================

1 Cause
=======

Two faults of calibration control were found in release 6.0 with legal
input, at every legal ``ORDER``.

* An event during a calibration pause was lost. abort_now was held at 0 in
  the pause, and a flag of the Taimen-HDC specification, section 10.2,
  stays 1 only two cycles after its source releases. With cal_clk stopped
  through a sample-clock stop, the flag showed for two cycles after the
  restart and had cleared by the time cal_stop_req fell. The iteration then
  went on and committed the set computed from the capture taken before the
  stop. A register reset in the pause let the iteration run on until the
  store dropped its commit.
* A calibration commit was taken over a software commit written one cycle
  earlier. The register file turns the COMMIT write into the one-cycle pulse
  sw_commit, and the store set commit_pending from it one edge later, but
  commit_take and snap_grant tested commit_pending alone. A synchronized
  commit_req that arrived at the edge of the write was therefore taken, and
  the software set was applied after it with no CAL_DROP.

Calibration control now holds every event that would abort at the paused
boundary in the register pause_abort and aborts in the state after the
pause (specification, section 12). The store counts a software commit as
pending from its write pulse, so neither a calibration commit nor a
snapshot is granted in that cycle (specification, section 4.4). The RTL
change is ``f309905``, one flip-flop more.

2 Tests
=======

Two unit testbenches were added and run by ``make ci`` (test plan,
section 9). Each was run against the two RTL files of ``f309905`` and of
its parent:

===========  ========  =========================  ==========
Bench        Cases     Parent of ``f309905``      ``f309905``
===========  ========  =========================  ==========
cal_pause    96        40 passed, 56 failed       96 passed
commit_race  20        18 passed, 2 failed        20 passed
===========  ========  =========================  ==========

Every case that must abort failed on the parent, with cal_stop_req lowered
one cycle or 200 cycles after the restart::

  FAIL   8  sample-clock stop  SNAP to CAPTURE    cal_clk stopped  lowered after   1  abort     (wait 20, restart 27, gap 90 ns): 0 abort reports; 0 unit aborts; commit after the abort (1 requests, 1 taken);
  FAIL  5  commit_req  COMMIT write at R    software first  sets C at R+1, S at R+13: wrong sets or order; 1 ITER_DONE, 0 CAL_DROP, ITER_COUNT 1, IRQ_STATUS 0001;

The main bench's eleven runs and the internal top's three gave the same
figures as release 6.0 on the new RTL: latency 8 sample cycles, iteration
9,880 calibration cycles, reapply 21 sample cycles and the clock-stop run
43,134 sample cycles.

3 Runs
======

=====  ===============================================================================
Run    What
=====  ===============================================================================
65     ``make gds THREADS=8`` of the new RTL in a build folder of its own
66     sign-off command with ``--record`` on run 65's layout, 8 jobs: antenna failed
67     ``make gds`` again after the ECO change below: only the ECO stage and the GDS
       were made again
68     sign-off command with ``--record`` on run 67's layout, 8 jobs: SIGNOFF PASS
69     ``make signoff THREADS=8`` from a clean checkout of the release candidate
70     ``signoff run signoff/taimen_hdc.toml --release`` from the same checkout
=====  ===============================================================================

3.1 Runs 65 and 66, an antenna at capture macro 5
-------------------------------------------------

Run 65 closed in the flow with no router or antenna violation. Synthesis
gave 110,643 cells, and the bands were 73.0%, 9.9% and 75.0% full after
placement (72.7%, 9.9% and 75.1% in release 6.0). The sign-off of its layout
(run 66) passed every check but antenna::

  FAIL  antenna      0 of 1 items passed, 204 s
          fail nets: 1 nets break an antenna rule: net24413 on Metal2 at u_capture_mem_5.u_macro/A_ADDR[3] (ratio 270.28, at most 200.00)

The net runs from a hold buffer in the south band at y 368 um up a Metal2
trunk at x 2,094 um to y 660 um, and reaches the pin through a Metal1 jog
of 35 um. The ECO's diode at that pin was legalized 47 um away, beyond the
macro's halo, and the router joined it to the trunk on Metal3 only. The
router's own check reported the pin on Metal3 alone (ratio 64.5) and
passed it, while OpenROAD's check, which the sign-off runs, counts the
Metal2 trunk that the jog joins to the pin. Release 5.0 had met the same
pin at 204.5 (run 51).

3.2 Run 67, the antenna check of the ECO
----------------------------------------

The ECO stage now writes its DEF and has OpenROAD check it
(``flow/antenna_check.tcl``). Each gate pin over the rule gets a
sg13g2_buf_2 beside it, so that the pin sees only the buffer's wire and the
trunk ends on a cell input, whose antenna the router repairs. Run 67 took
one round::

  eco: antenna round 1, 1 gate pins over the rule
  eco: buffer eco_antenna_buffer_127813 at u_capture_mem_5.u_macro/A_ADDR[3]
  eco: antenna round 2, 0 gate pins over the rule

The buffer stands 45 um west of the pin. The flow's timing summary on the
extracted wires was unchanged to the picosecond. Run 68, the sign-off of
run 67's layout with ``--record``, gave SIGNOFF PASS in 1,791 s::

  PASS  antenna      1 of 1 items passed, 118 s
  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3.3 Runs 69 and 70, the release candidate
------------------------------------------

Run 69 is ``make signoff THREADS=8`` from a clean checkout of commit
``beffeec`` on a machine of 15 cores. It rebuilt run 67's layout byte for
byte (the DEF's SHA-256 begins ``690525461ca5``) in 2,760 s, at most
14.0 GB. The sign-off command passed with its goals and record::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off command and own checks passed

Every own check passed. The scan shift traced 16 chains over all 13,483
scan flip-flops, each on one clock root, and matched every chain in 2,020
shifts with the resets released and asserted. The four-state runs of the
routed netlist passed at seeds 1, 2 and 3, and the routed netlist was
proved equal to the RTL. In the same build the five planted-input targets
that CI does not run, ``make check-routed-bad``, ``check-clock-tree-bad``,
``handoff-readback-bad``, ``phase-tolerance-bad`` and ``scan-shift-bad``,
each refused its input.

Run 70 is the release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``, at the command's
default core count, with the planted-input targets above running beside
it for its first eight minutes. It failed in 1,893 s, at most 14.1 GB, on
the mutants bar alone::

  FAIL  mutants      1 of 2 items passed, 386 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The draw and its survivors (5, 14, 18, 22 and 23) are those of releases 5.0
and 6.0, so the ``tool:`` row of ``signoff/pending`` still holds of the
draw and stays, with its text naming run 70.

3.4 CI
------

``.ci/run`` ran from a fresh clone of ``0918b11`` with an empty HOME and
failed after 1,780 s on ``make four-state-netlist-bad`` alone. Its planted
netlist, without the solver's sign reset, was refused in every run, but the
first unknown control output of clock_stop was now reg_irq, with
cal_stop_ack at 0, where the check looked for an unknown cal_stop_ack::

  BENCH FAIL at 72950.0 ns: unknown control output after reset (cor_valid 1 cal_stop_ack 0 reg_irq x aw w ar b r 00110)

The check now takes an unknown cal_stop_ack or reg_irq (``3d171c7``). From
a fresh clone of ``3d171c7`` ``.ci/run`` passed in 1,705 s, at most
6.6 GB, on 15 cores, including the new utilization and scan chain checks
and their planted inputs. CI took 1,141 s to 1,252 s at release 6.0. The
ECO's antenna round and the new checks add to it, and ``make signoff`` and
the release run also took longer than at release 6.0 (2,760 s against
2,190 s, and 1,893 s against 1,423 s). The shares were not measured.

4 Results
=========

The table below compares the layout of release 7.0 (run 67, sign-off run
68) with release 6.0 (runs 61 and 62).

==========================================  ===========================  ===========================
Figure                                      7.0                          6.0
==========================================  ===========================  ===========================
Cells at synthesis (sign-off count)         110,634                      110,866
Utilization at start, placed, routed        61.93, 63.83, 65.36%         61.94, 63.82, 65.24%
Worst setup, slow                           +0.267 ns (cal_stop_req)     +0.638 ns (cal_stop_req)
Setup by clock, slow: cal, smp, reg         +0.672, +0.994, +3.719 ns    +0.726, +1.075, +4.329 ns
Worst hold, fast                            +0.091 ns                    +0.086 ns
Recovery / removal                          +1.538 / +0.255 ns           +1.520 / +0.269 ns
cal_stop_ack output setup, slow             +1.983 ns                    +1.941 ns
cor_data output hold, slow / fast           +0.762 / +0.239 ns           +0.694 / +0.234 ns
Clock-gate enables, setup / hold            +3.334 / +0.444 ns           +3.227 / +0.470 ns
Clock insertion, slow: smp, cal, reg, scan  1.707, 2.333, 1.821, 2.572   1.471, 2.166, 2.011, 2.611
Clock skew, slow: smp, cal, reg, scan       0.318, 0.287, 0.081, 0.324   0.285, 0.308, 0.067, 0.376
Reset release, slow: smp, cal, reg          4.172, 6.222, 5.878 ns       3.855, 6.850, 5.876 ns
Power, workload run, typical                72.42 mW                     71.57 mW
Static IR drop, VDD / VSS                   0.140 / 0.119%               0.128 / 0.119%
Wire length                                 6,614,572 um                 6,250,083 um
reg_clk phase tolerance, fast: late, early  0.403 / 0.219 ns             0.396 / 0.184 ns
==========================================  ===========================  ===========================

The worst setup is the 4 ns max-delay budget of cal_stop_req into its
synchronizer. The port budget counts from the clock's arrival at the
register that the SDC names, a leaf of the Goertzel bank's gated tree at
2.377 ns, and hold repair put 0.585 ns of delay cells on the input. The wire length grew by 5.8% and the smp and cal trees by 0.2 ns,
each within its limit. The spare cells stand where they stood in release
6.0: the spare list of run 67 equals that of run 63 line for line.

5 Trial of a metal-only change
==============================

``make spare-trial`` on a copy of run 67's routed database found its nets
by query as before, and routed 35 nets again with 2.2 s of incremental
global route and 3.2 s of detailed route, with no router or antenna
violation before or after. ``make spare-trial-signoff`` passed its frozen
check (8 of 8, with 36 nets counted as rerouted), routing and antenna
checks.

6 Not run or not checked
========================

* The flow's antenna check by OpenROAD looks at the final layout of the ECO
  stage only. The route stage is checked by the router alone.
* The 5.8% growth of the wire length against release 6.0 was not traced to
  a cause.
* The kit's extra DRC and density rules were not run.
