================================================================
Runs 39 to 46: release 4.0, clock gates at the register groups
================================================================

1 Cause
=======

The workload run of release 3.0 took 93.62 mW at the typical corner, 52.6
mW of it in flip-flops and 17.3 mW in the clock trees (run 36). The split
of that run by register group (``36_power_by_group.rst``) showed 6,189
flip-flops clocked at every edge of their unit clock that took a new value
in at most 9% of cycles, and most far less: the evaluator banks, the
Goertzel bin buffers and pass coefficients, the shadow, the store, the
staging bank, the solver register file, the capture write and read
registers and the normal-equation datapath. Their flip-flops took 17.35 mW
and their share of the trees 7.59 mW. Release 4.0 gives each such group a
clock gate of its own (Taimen-HDC specification, section 9.4), with the
function at every port unchanged, on the 3.0 outline.

2 Runs
======

Every run in the table below is ``make gds`` from synthesis on the RTL of
its row, in a build folder of its own. Three earlier starts stopped on
script errors and made no layout: the scan feed's probe register had become
a reset synchronizer, which launches no path of its clock's group, and the
reset pin search of the placement script twice missed the buffers that
timing-driven placement had put on the reset nets.

===  ===========  =======  =====================================================================
Run  RTL          Threads  Change
===  ===========  =======  =====================================================================
39   ``2e60f80``  8        65 gates (5 unit, 60 group). Capture read registers placed level with
                           their B_DOUT pins, cal reset synchronizer fixed at the centre of its
                           reset pins
40   ``2e60f80``  8        the buffer chains of timing-driven placement taken out of both reset
                           nets, and the smp test-mode gate fixed beside its synchronizer. A
                           full sign-off run at 8 jobs
41   ``2e60f80``  4        no delay cell at the reg tree root
42   ``fc8090e``  6        operand gates removed (design review J2), word gates in their
                           channels (J4): 57 gates
43   ``3fd6763``  8        run 42 again at 8 threads, the layout of the release
===  ===========  =======  =====================================================================

The figures of runs 39 to 42 are given in the table below, from the ECO
stage's timing (slow corner for setup, slow and fast for hold), the
project's clock-tree and reset-release checks at the slow corner (the
release within periods of 8, 10 and 20 ns), and, for power, the sign-off
command (run 39 with ``--only power``, run 40 in its full run).

==================================  ===============  ===============  ===============  ===============
Figure                              Run 39           Run 40           Run 41           Run 42
==================================  ===============  ===============  ===============  ===============
Setup smp, cal, reg (ns)            +1.027, +0.723,  +0.649, +0.849,  +0.844, +0.843,  +0.959, +0.465,
                                    +4.306           +2.887           +3.680           +3.739
Hold slow, fast (ns)                +0.193, +0.077   +0.142, +0.086   +0.135, +0.079   +0.152, +0.081
Reset release smp, cal, reg (ns)    5.242, 8.882,    4.127, 6.519,    not run          4.163, 6.902,
                                    9.010            8.947                             8.793
Insertion smp, cal, reg, scan (ns)  not run          1.619, 2.262,    1.622, 2.280,    1.640, 2.454,
                                                     2.232, 2.805     1.886, 2.487     1.686, 2.567
Skew smp, cal, reg, scan (ns)       not run          0.348, 0.311,    0.342, 0.318,    0.367, 0.284,
                                                     0.124, 0.390     0.122, 0.345     0.092, 0.449
Power, workload (mW)                73.49            73.04            not run          not run
==================================  ===============  ===============  ===============  ===============

3 Diagnosis and fixes
=====================

Run 39 placed the capture read registers beside their pins and took 1.3 ns
of wire off the worst 3.0 path: the worst capture read was +1.09 ns at
sign-off in run 40, against +0.229 ns in run 36. Fixing the cal reset
synchronizer at the centre of its pins did not shorten the release (8.882
ns). The path report showed why: the reset net ran through a chain of 30
buffers, most of them put in by timing-driven global placement
(``rebuffer*``), with fanouts of one to six, and the sample reset net had
the same kind of chain on both sides of its test-mode gate, which the
placer had put far from the synchronizer (5.242 ns)::

  2.59 ^ u_clk_rst.u_cal_reset_sync.held$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
  2.73 ^ _2656_/Y (sg13g2_nand2b_1)
  2.88 ^ load_slew21117/X (sg13g2_buf_2)
  ...
  8.74 ^ rebuffer18743/X (sg13g2_buf_1)
  8.88 ^ u_solver.stage_valid[5]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_2)

Run 40 takes those buffers out after placement, fixes both test-mode gates
beside their synchronizers, and lets electrical repair buffer the nets
afresh. The cal release fell to 6.519 ns and the smp release to 4.127 ns.

Run 40 failed the clock-tree check on scan_clk, 2.805 ns of insertion at
slow against 2.7 ns, at ``u_regs.shadow[261]``. With the shadow and the
store behind their own gates, 864 of the 1,010 reg registers sit one gate
further down, and with its root delay cell the reg tree ended at 2.232 ns,
after the cal tree, and the scan feed balanced to it. Run 41 drops the
delay cell (``flow/settings.tcl``): the reg tree ends at 1.886 ns and
scan_clk at 2.487 ns.

The review of the gating plan (Taimen-HDC design review, J1 to J5) found
that the eight operand gates of the Goertzel engines open in nearly every
cycle of a pass. Run 40's activity confirmed it: their clocks ran at 61.2
MHz against 62.2 MHz for the Goertzel unit clock. Run 42 removes them
(J2), and it puts the 14 capture word gates into the channel regions of
their macros (J4), where run 40 had placed them in the capture writer's
rows and above the channel mouths, up to 1,250 um from their registers.
With the word gates in the channels the cal tree reaches 2.454 ns (2.262
ns in run 40), within the 2.7 ns limit, and its worst setup path became a
Goertzel multiply at +0.465 ns by the flow's timer.

Every run kept the starting utilization at 60.42% (synthesis 110,896 cells
in runs 39 to 41, 110,875 in run 42), under the 62% +/- 1 point of the
floorplan check, because release 4.0 keeps the 3.0 outline and the gates
took the load-enable multiplexers out of the netlist (119,484 cells). The
item stands in ``signoff/pending``.

4 Full sign-off of run 40
=========================

The sign-off command ran in full on run 40's layout at 8 jobs
(``signoff run signoff/taimen_hdc.toml -j 8``) and ended::

  PASS  slack        36 of 36 items passed, 292 s
  PASS  power        6 of 6 items passed, 681 s
  PASS  gatesim      22 of 22 items passed, 776 s
  PASS  drc          3 of 3 items passed, 1490 s
  ERROR mutants      0 of 1 items passed, 147 s
        error run: the bench does not build: %Error: tb/taimen_hdc_internal_tb.sv:405:68:
        Can't find definition of 'u_goertzel_bank' in dotted scope/variable: 'bench.dut.u_goertzel_bank'
  FAIL  record       18 of 22 items passed, 0 s
  SIGNOFF FAIL taimen_hdc (not signed off): 28 passed; failed: mutants, record

The power goal of 80 mW was met at 73.04 mW. The mutants check builds the
internal top on flattened RTL, where the bank's parameter ENGINES cannot be
read, so the gate checker now gives the eight engines as a number
(``69d3c3e``). The record failed because it still held the figures of
release 3.0. Every other check passed, the goals included.

5 Release layout and its sign-off
=================================

Run 43 is ``make gds THREADS=8`` at ``3fd6763``, which holds the RTL, the
flow and the checks of the release. Its figures equal run 42's. Run 44 is
``signoff run signoff/taimen_hdc.toml -j 8 --record`` on it, which gave
SIGNOFF PASS and wrote ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 337 s
  PASS  power        6 of 6 items passed, 1045 s
  PASS  gatesim      22 of 22 items passed, 1108 s
  PASS  mutants      2 of 2 items passed, 1381 s
  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on run 43 but two. ``make check-utilization`` failed
on the starting utilization (section 3). ``make check-solver-count`` failed
to elaborate, because the solver now holds clock gates and the proof read
the solver alone. The proof now reads the gate wrapper and a model of the
PDK cell (``e16ee69``). The unit tests had the same fault and were mended
the same way (``adc2467``). The new ``make check-gate-enables`` times the
enable of every gate on the routed layout with its SPEF::

  Clock-gate enables, extracted wires, propagated clocks, 57 gates
  scene       check   slack ns  endpoint
  slow        setup      3.804  u_normal_eq.u_datapath_gate.u_cell/GATE
  fast        hold       0.470  u_normal_eq.u_term_gate.u_cell/GATE
  shift_slow  setup     23.400  u_regs.u_shadow_gate.u_cell/GATE
  shift_fast  hold       0.470  u_normal_eq.u_term_gate.u_cell/GATE

Its planted input, 9 ns of setup uncertainty on cal_clk, fails at -4.896
ns. The planted inputs of the clock-tree, routed-layout, hand-off
read-back, phase-tolerance and scan-shift checks, which CI does not run,
were each rejected on run 43.

The worst setup path of each clock at the slow corner, from run 44's
report, is given in the table below with what limits it.

=======  ========  ==============================================  ===============================================
Clock    Slack ns  Path                                            Limited by
=======  ========  ==============================================  ===============================================
cal_clk  +0.735    engine 3 stage_a_cos to                         the operand select and the 36 x 18 multiply of
                   g_slot[0].product_q[36]                         one Goertzel step in one cycle
smp_clk  +1.119    lane 7 term[2][2] to final_high[21]             logic depth of the last multiply-add step,
                                                                   X\\ :sup:`2` T and the sum
reg_clk  +3.471    s_axi_araddr[2] to s_axi_rdata[12]              the AXI input delay of 9 ns and the read
                                                                   multiplexer
=======  ========  ==============================================  ===============================================

The worst setup of the whole run, +0.363 ns, is the cal_stop_req input to
its synchronizer under the written maximum delay of the constraints, and
the worst hold, +0.048 ns at the fast corner, is a capture write register
into A_DIN of capture macro 6. The worst capture read is +2.070 ns by the
flow's timer (run 36: +0.229 ns at sign-off).

6 Power before and after
========================

The sign-off command's power figures of release 3.0 (run 36) and of the
release 4.0 layout (run 44), both on the workload run at the typical corner,
are given in the table below.

==========================  ======  ======
Figure (mW)                 Run 36  Run 44
==========================  ======  ======
``power_mw``                93.62   72.99
``sequential_power_mw``     52.62   37.13
``clock_power_mw``          17.27   11.72
``combinational_power_mw``  23.12   23.53
``macro_power_mw``           0.61    0.61
``internal_power_mw``       66.03   48.06
``switching_power_mw``      27.56   24.91
``leakage_power_mw``         0.03    0.03
==========================  ======  ======

The split by clock domain, from ``runs/power_by_group.py`` on both runs
(run 36 with the netlist of run 37, run 44 with that of run 43), is given
in the table below.

============  ======  ======  ======================================
Domain (mW)   Run 36  Run 44  Change
============  ======  ======  ======================================
smp           47.05   41.58   banks and capture write words gated
cal           42.93   30.17   bin buffers, coefficients, capture read
                              words, normal equations, solver gated
reg           3.01    0.62    shadow and store gated
============  ======  ======  ======================================

The flip-flop power of the gated groups is given in the table below, from
the same script's power table and the clock rate at the flip-flops' CLK
pins in the activity of run 44. The groups took 17.35 mW in their
flip-flops before and take 1.59 mW now. The 15.8 mW saved there and the
5.5 mW saved in the trees, less 0.7 mW more in other logic and flip-flops,
give the 20.6 mW by which the block's power fell.

==========================  =====  =========  =========  ===========
Group                       Bits   Run 36 mW  Run 44 mW  Clock, MHz
==========================  =====  =========  =========  ===========
Evaluator banks             864    4.37       0.13       0.01
Goertzel bin buffers        2,048  5.70       0.32       1.08
Pass coefficients           432    1.03       0.02       0.03
Capture write words         224    1.10       0.57       6.20
Capture read words          224    0.65       0.33       15.30
Normal-equation datapath    408    1.54       0.14       4.40
Normal-equation term read   48     0.17       0.01       1.70
Solver register file        645    0.63       0.07       2.30
Solver staging bank         432    0.45       0.01       0.30
Shadow                      432    0.93       0.00       0.00
Store                       432    0.79       0.00       0.00
==========================  =====  =========  =========  ===========

Before the gates each group was clocked at its unit clock: 125 MHz in the
sample domain, 62.2 MHz for the Goertzel bank and the capture reader,
93.8 MHz for the normal equations, 27.3 MHz for the solver and 50 MHz in
the register domain. The shadow is not written in the workload run, and
the store changes only at the two commits.

7 Mutants
=========

The clock gates changed the RTL, so the mutants check draws again. Run 44
proved mutants 16 and 103 equivalent (4.3 s and 0.03 s of proof time in the
mutants-only run of section 6.4 of the Taimen-HDC top-level test plan),
and the main bench catches 25 of 30 at the ports, one below the release bar
of 26. The five misses, survivors 5 and 22 and mutants 14, 18 and 23, which
only the internal top catches, cannot be reached from the ports (test plan,
section 6.4). The main bench is locked, so no run was added to it.

8 Clean checkout
================

Commit ``27b3bdf`` holds the RTL, flow, checks and record of the release.
It was cloned into an empty folder with an empty build folder. Run 45 is
``make signoff THREADS=8`` there, and run 46 the release run of the
sign-off command, ``signoff run signoff/taimen_hdc.toml --release --out
build/signoff/release``, in the same checkout after run 45 had ended. Both
ran on a machine with 15 cores and 47 GB of memory, with the sign-off
command at its default core count. Beside them only documents were
edited, and two short reports of the flow's timer and the power split of
section 6 ran on run 43's files. The two runs are given in the table below.

===  ==================================  ========  ====  ==========================================
Run  Command                             Time      Exit  Verdict
===  ==================================  ========  ====  ==========================================
45   ``make signoff THREADS=8``          2,279 s   2     SIGNOFF PASS, 30 passed, record included;
                                                         "not signed off: check-utilization"
46   ``signoff run ... --release``       1,473 s   1     SIGNOFF FAIL, 29 passed, failed: mutants
===  ==================================  ========  ====  ==========================================

The final DEF of run 45 is that of run 43 byte for byte (sha256
``7ef5dc4f7050a009...``). Every figure of the record equals run 44's: power
72.99 mW, setup +0.363 ns, hold +0.048 ns, 110,866 cells at synthesis, and
the record check passed 22 of 22. Every own check of run 45 passed, the
clock-gate enables, the divider count proof and the hand-off views with
their read-back included, except ``make check-utilization`` on the starting
utilization of 60.42%. The largest process of run 45 used 14.1 GB and
that of run 46 13.6 GB, and detailed routing peaked at 4,631 MB by its own
log.

The release run failed on the mutants bar alone::

  FAIL  mutants      1 of 2 items passed, 382 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The main bench missed survivors 5 and 22 and mutants 14, 18 and 23, as in
section 7, and every other check passed under the release bars.

CI, ``.ci/run`` from a fresh clone of ``2322b83`` (whose code and checks are
those of ``27b3bdf``) with an empty HOME, passed in 1,251 s, the new
clock-gate enable check and its planted input included.

9 Not checked
=============

The unit enable in the enable of each calibration group gate is not
tested, because no group's own load condition is 1 outside its unit's
cycles in the runs of the internal top (test plan, section 5). The clock
rates of section 6 come from the workload run only. The gate enable check
and the phase tolerance use the flow's timer on the flow's SPEF, not the
sign-off command's. Runs 39, 41 and 42 were not signed off, and their
figures are the flow's and the own checks'.
