==============================
Taimen-HDC top-level test plan
==============================

1 Testbench
===========

The top-level testbench ``tb/taimen_hdc_tb.sv`` (module ``taimen_hdc_tb``)
drives ``taimen_hdc`` only at its ports and judges it only at its ports. It
was written from the Taimen-HDC specification and the Taimen-HDC interface
document, without reference to the RTL, so the same bench runs on the RTL and
on the synthesized and routed netlists. It reads ``ORDER`` from the ID
register, and every width, latency and loop follows from that value.

Every input is driven at a falling edge of its clock and every output is
sampled at a falling edge, half a period away from the rising edges that the
design uses. The bench therefore works with zero-delay netlists and does not
depend on event order inside a time step. No output is judged before the
power-up resets have been asserted for four reg_clk cycles.

1.1 Clocks
----------

The clocks run at the periods of the specification, given in the table below.
smp_clk takes its period from ``+period_ns`` and starts at an offset set by
``+seed``, so that different seeds place smp_clk at different phases against
the other clocks.

========  =======  ===============================================================
Clock     Period   Generation
========  =======  ===============================================================
smp_clk   8 ns     gated from a free-running grid, stopped and restarted low
cal_clk   10 ns    rising edges aligned with reg_clk, stopped only while
                   cal_stop_ack is 1, restarted before cal_stop_req falls
reg_clk   20 ns    never stopped
scan_clk  40 ns    free-running, scan_mode and scan_en held at 0
========  =======  ===============================================================

A sample-clock stop leaves smp_clk low after its last falling edge.
smp_clk_valid falls three quarters of a period later and rises a quarter
period before the first edge of the restart, so it is low only inside the gap
and no sample-domain synchronizer can see it.

1.2 Checkers
------------

The following checkers run in every test.

* Evaluator model. Every output word with cor_valid = 1 is compared bit for
  bit with the arithmetic of the specification, section 3.1, applied to the
  sample driven 2 ``ORDER`` cycles earlier. One coefficient set must explain
  all eight lanes of a word, and the set may only move forward through the
  history of the store (software commits, register resets and sets learned
  from COEF_ACTIVE). A word that matches no set is a mixed or wrong set.
  When calibration may have committed, the bench reads COEF_ACTIVE (checking
  that ITER_COUNT did not move during the read) and retries the word up to
  three times before it is reported.
* Reapply. After every sample-clock restart and every sample reset, the first
  valid word must come from the latest committed set, and the number of
  sample cycles from the first edge after the restart to that word must not
  exceed 64. The worst case is printed as reapply_cycles.
* Port resets. While reg_rst_n is asserted every AXI ready and valid is 0,
  while cal_rst_n is asserted cal_stop_ack is 0, and while the sample domain
  is in reset cor_valid is 0.
* Stop handshake. cal_stop_ack never stays high more than six cycles after
  cal_stop_req fell, and cal_clk is never stopped without the acknowledge.
* AXI. BRESP and RRESP are OKAY, BVALID and RVALID stay high until their
  handshakes, and RDATA is stable while RVALID waits.
* Watchdog. Every run has a simulated-time limit, and every wait for a
  handshake or an interrupt has its own time-out.

A second top, ``tb/taimen_hdc_internal_tb.sv`` (module
``taimen_hdc_internal_tb``), instantiates the bench unchanged and binds
checkers into the clock-gate cell sg13g2_slgcp_1 and the three SRAM macros.
These keep their module names in the RTL and in the flattened netlist of the
mutation check, so the same checkers run on both. A gate checker finds its
kind (one of the five unit gates or one of the register-group gates of
specification section 9.4) from its own instance path, with the generate
indices dropped, and from the kind its unit. The top runs clock_stop,
calibration and scan with seed 1, and its checks are given in the table
below with the section of the Taimen-HDC specification that each follows.

============  =====================================================================  =======
Check         Rule                                                                   Section
============  =====================================================================  =======
Gate pause    GATE of every calibration gate, unit or group, is 0 while              9.4
              cal_stop_ack is 1 and SCE is 0
Gate set      at every falling edge of the calibration root the open unit gates      9.4
              form one of the six sets of a step, of snap_load or of an abort
Gate nesting  a calibration group gate latched open at a falling edge has its        9.4
              unit gate latched open at the same edge
Gate SCE      SCE of every gate equals scan_en, which is pulsed to 1 for 2 ps at     9.4
              the start, while every clock is low, because the bench holds it
              at 0
Port pause    MEN, WEN and REN of every macro port are 0 while cal_stop_ack is 1     8.1
Port step     at every falling edge of the calibration root an enabled write or      8.1
              read of capture port B, bins or terms lies in its own step, as the
              open gates show it, or in the abort cycle
Port clock    every rising edge of a macro clock pin is at a rising edge of          8.2
              smp_clk (capture port A) or cal_clk (the others), or of scan_clk
              while scan_mode is 1
Binding       one checker on each of the 65 gates, the count of each kind as in
              section 9.4 (the Goertzel kinds follow ENGINES), one on both ports
              of the seven capture macros and on the bins and terms macros
Abort timing  in clock_stop each timed abort of section 1.3 pulses abort in the      9.4
              cycle of its macro read, and both have happened when the run ends
============  =====================================================================  =======

The pause checks run 1 ps after every change of an enable or of
cal_stop_ack, so they also cover the time in which cal_clk is stopped. The
top records the time of every rising edge of the bench's smp_clk, cal_clk and
scan_clk, and the port clock check compares it with the macro edge 1 ps after
that edge, so it does not depend on event order. Every check starts once the
power-up calibration reset has been asserted for two cal_clk cycles, and a
violation stops the run with $error.

1.3 Timed aborts
----------------

A unit takes the abort at the end of the cycle in which abort is pulsed, and
its gate closes after that cycle. The read-pending flags of the capture reader
(read_pending) and of the terms port (term_read_pending) are loaded at that
edge from the read enable of another unit, which has not yet taken the abort.
If a read was issued in the cycle before the pulse, only the abort itself
keeps the flag from being left at 1 behind the closed unit gate.

In the clock_stop run the internal top adds two sample-clock stops of its
own that reach this cycle, as listed in the table below. smp_clk is stopped
first, and smp_clk_valid falls 1 ps after a falling edge of cal_clk, which
gives the abort pulse exactly three cycles later (two synchronizer stages and
the registered abort). smp_clk_valid rises again after eight sample periods,
as in section 1.1. The top takes the length of the normal step from the first
iteration and the period of the capture reads (one Goertzel step, 4 cycles
at ``ORDER`` = 4) from two reads, so the timing follows ``ORDER``.

=====================  ============================================  ===============================
Iteration (2.4)        smp_clk_valid falls                           Abort pulse with
=====================  ============================================  ===============================
3                      in the one-cycle boundary after the normal    the first term read of the
                       step, smp_clk stopped 8 cycles before it      solve, in its third cycle
9, started after the   one cycle after a capture read, smp_clk       the next capture read of the
reset of iteration 8   stopped at the start of the measure step      first pass
=====================  ============================================  ===============================

Both iterations end in an abort in the bench anyway. The bench's own
sample-clock stop of iteration 3 then falls in the capture of the next
iteration, which it also aborts, so every check of the bench still holds.

2 Runs
======

The bench has eleven runs, selected by ``+test=NAME`` with an optional
``+seed=N``. They are listed in the table below with their simulated length.
The wall-clock time of each run in Verilator is given in section 4.

=============  ==================================================  ===================
Run            Purpose                                             Length
=============  ==================================================  ===================
workload       sustained tone while calibration iterates, figures  2 iterations
evaluator      converter vectors bit for bit, commit sequences     about 6,000 cycles
calibration    exact first commits and convergence (R1)            11 iterations
clock_stop     clock stops and domain resets (R2, R3, R6)          below 50,000 cycles
resets         reset sweeps across loads, snapshots and captures   about 330 us
commit_resets  reset sweeps across calibration commits (R5)        36 iterations
axi            register map, AXI channels, interrupts              1 iteration
cases          directed cases of the second plan review            6 iterations
scan           capture mode, every domain on scan_clk               about 20 us
bin175         exact first commits at TONE_BIN 175, MU_SHIFT 0     3 iterations
large_start    exact first commits from a large committed set      2 iterations
=============  ==================================================  ===================

2.1 workload
------------

A coherent tone at bin 37 of the 512-cycle lane sequence, with a different
second- and third-order distortion in every lane, is applied at eight samples
per cycle. A marker word is driven with the identity set applied, and the
number of cycles until its corrected value appears on cor_data is printed as
latency_cycles (it must equal 2 ``ORDER``). CAL_RUN is then set, and the run
waits for two ITER_DONE interrupts. The calibration cycles between the two
interrupt edges are printed as iteration_cycles (limit 18,000), and ITER_COUNT
must read 1 and then 2. cor_valid must be 1 in every cycle of the window, and
samples_per_cycle is eight times the fraction of valid cycles. order is
printed from the ID register.

2.2 evaluator
-------------

The set of ``tests/cases/eval_o{ORDER}_coef.hex`` is written to COEF_SHADOW,
read back, and committed by software. After COMMIT_PENDING and LOAD_BUSY are
0, COEF_ACTIVE must read the set and the output must follow it. The 4,096
input words of ``eval_o{ORDER}_in.hex`` are then streamed on consecutive
cycles, and every output word is compared with ``eval_o{ORDER}_out.hex``,
which includes the saturation corners. Four random sets follow, two of them
committed back to back so that the second commit is deferred behind the
first load, and the outputs must never show a mixed set. A missing case file
fails the run.

2.3 calibration
---------------

``cal_o{ORDER}_tone.hex`` is repeated with a period of 512 cycles, CAL_CFG is
set to MU_SHIFT = 0 and TONE_BIN = 37, and calibration runs from the identity
set. The capture may start at any of the 512 offsets of the stimulus, and the
fixed-point result depends on the offset, so the first commit is compared
with a table of the model's result for every offset. With the identity set
the corrected sample is the raw sample shifted left by four, so the capture
at offset k is the stimulus rotated by k. COEF_ACTIVE must equal one entry of
``cal_o{ORDER}_first.hex`` bit for bit, and the run prints the offset that
matched. After the second commit COEF_ACTIVE must also lie within
``cal_o{ORDER}_tolerance.txt`` LSBs of ``cal_o{ORDER}_expect.hex``.

The run then stops calibration, waits for STATUS.CAL_ACTIVE to fall and
changes CAL_CFG, so that the latches of section 7 and the damped update are
exercised. The settings are given in the table below. Each iteration starts
from the identity set (a software commit of zeros) and runs alone, because
CAL_RUN is cleared as soon as STATUS.CAL_ACTIVE rises. Its commit must equal
one entry of the table named for it.

=========  ========  ========  ======  =============================
TONE_BIN   MU_SHIFT  Table     Rounds  Purpose
=========  ========  ========  ======  =============================
37         0         first     1       arithmetic of every unit
259        2         damped    3       bin latch, damped rounding
111        2         bin111    4       divider and solver precision
=========  ========  ========  ======  =============================

Bins 259 and 111 are odd multiples of the tone bin, so the harmonic bins hold
energy, but the fit is poor. A poor fit makes the result sensitive to small
errors in one lane's bins, in the CORDIC values or in the reciprocal, which
the matched bin 37 hides. An error of that size changes the result at only
about half of the offsets, so bin 259 is checked in three rounds with
different offsets.

Before the first round at bin 259 the iteration is aborted in the
normal-equation step. Stop probes find the boundary that ends more than 95%
of the measure length after the previous one, which is the start of the
step. CAL_RUN is cleared while the probe holds the acknowledge, and the
sample clock is stopped for eight cycles 30 cycles after the release.
Exactly one CAL_ABORT must follow, no commit, and the next iteration must
still match its table. No CAL_DROP may occur in the run. A missing case file
fails the run with "no case file".

2.4 clock_stop
--------------

One run stops and restarts both stoppable clocks and resets each domain alone,
each at least once mid-capture and once mid-solve, while a background process
writes random values to COEF_SHADOW every 5 to 16 reg_clk cycles and reads a
random one back about every third write. Every read-back must return the last
accepted write (or 0 after a register reset), and all shadow registers are
read back at the end.

The steps of an iteration are found from the outside with the stop handshake,
because the acknowledge rises only at a step boundary. In the first iteration
the bench raises cal_stop_req again as soon as the previous acknowledge has
fallen, and records the time of every acknowledge in calibration cycles that
were not paused. The step that ends more than 95% of the measure length,
(``ORDER`` - 1) x 512 x ceil(``ORDER`` / 2) cycles, after the previous
boundary is MEASURE, and the next boundary is the end of NORMAL. The solve
starts there, and its end is found by the stop request placed 600 cycles into
it. Mid-capture means 250 cycles after the start of an iteration (the capture
runs from about 20 to about 450). Mid-solve means 100 cycles after the NORMAL
boundary of the first iteration, measured from the start of the iteration,
for the events that abort, and 300 and 600 cycles after it for the two that
do not. The aborting events are kept early in the solve because each of them
costs an iteration up to that point. An iteration starts at the previous ITER_DONE, at the release of
the reset or the clock restart that aborted the previous one, or at the CTRL
write that follows a register reset.

The events are placed as listed in the table below. Events that do not abort
come first, so that the run needs only one full iteration and three
iterations that are aborted mid-solve.

=========  ============================================================  ===============================
Iteration  Events                                                        Expected
=========  ============================================================  ===============================
1          stop probes at every boundary, the probe after the snapshot   commits, no CAL_ABORT,
           lands in the first cycles of the capture and must wait at     acknowledge after the capture
           least 400 cycles (R3), sample reset while cal_clk is stopped
           there, sample reset mid-solve, stop request mid-solve
2          stop request mid-capture (acknowledge at least 100 cycles     aborted, store identity,
           later) with a sample reset while cal_clk is stopped,          ITER_COUNT 0, no commit request
           register reset mid-solve (second review, case 2)              reaches the store
3          sample-clock stop mid-solve (R2)                              CAL_ABORT, no commit
4          calibration reset mid-solve                                   no commit, no CAL_ABORT
5          sample reset mid-capture                                      CAL_ABORT
6          calibration reset mid-capture
7          sample-clock stop mid-capture, then a calibration stop        cal_stop_ack rises, CAL_ABORT
           request while smp_clk is still stopped (case 1)
8          register reset mid-capture                                    store identity
=========  ============================================================  ===============================

"No commit" is checked after the time at which the aborted iteration would
have committed: neither ITER_DONE nor CAL_DROP may appear there. The run
prints reapply_cycles (worst over all sample restarts and resets) and
stop_run_cycles (simulated time over the smp_clk period, from time 0), which
must stay under 50,000.

2.5 resets
----------

Every reset is applied at its minimum length (16, 20 and 40 ns, and 40 ns for
all three together) at a random point inside the chosen cycle, and each
sample is followed by an AXI read presented in the first cycle after the
release, which must be accepted within five reg_clk edges.

* Load sweep. A software commit is issued with AW and W together, so the
  commit edge is known, and reg_rst_n, smp_rst_n or all three resets are
  asserted in every reg_clk cycle from one before the commit edge to 14 after
  it (R4). Afterwards COEF_ACTIVE must read the identity set after a register
  reset and the committed set otherwise, and the evaluator must apply exactly
  that set.
* Start sweep. CAL_RUN is written with a known edge and the reset is asserted
  in every calibration cycle from 0 to 40 after it (cal_rst_n) or every
  second cycle (the others), which covers the CAL_RUN crossing, the snapshot
  handshake and the capture request. ITER_COUNT must stay 0. For register
  resets, and every eighth sample of the others, COEF_ACTIVE and the applied
  set are checked.

2.6 commit_resets
-----------------

Every sample starts from the identity set, with the calibration reset
released at a fixed phase of all clocks and the tone restarted at that
release, so that an undisturbed iteration always commits the same set. A
reference iteration gives that set and the time from the release to
ITER_DONE. cal_rst_n is then asserted in every calibration cycle from 18
before that time to 4 after it, and reg_rst_n in every second one. After a
calibration reset COEF_ACTIVE must hold either the identity set or the whole
reference set, and ITER_COUNT must count exactly the commits taken. After a
register reset COEF_ACTIVE must be the identity set and ITER_COUNT 0. In both
cases the evaluator must apply the set that the store holds.

2.7 axi
-------

The run checks the reset value of every register and of every word of the
shadow and active windows, unmapped addresses (the unused slots of every lane
and six other addresses), address bits 1:0 ignored, sign extension and byte
strobes on COEF_SHADOW, writes to read-only registers, COMMIT with bit 0 = 0
and with WSTRB = 0 (no commit), a software commit, AW before W and W before
AW, a second AW offered while B is held and a second AR offered while R is
held (neither accepted before the response handshake), RDATA stable under
back-pressure, a read and a write of one register at the same edge (old value
returned), the CTRL and CAL_CFG fields, an even TONE_BIN (rejected, MU_SHIFT
written, BIN_ERR set, R12), TONE_BIN bit 8 written alone, the interrupt
enable and W1C clearing with reg_irq following one cycle later, CAL_ABORT
from a sample reset mid-capture, CAL_DROP from a software commit during an
iteration (ITER_COUNT unchanged), and an access held through reg_rst_n, which
must not complete during the reset and must complete after it.

2.8 cases
---------

The cases of the second review of the plan are checked as follows.

1. smp_clk is stopped 250 cycles into an iteration, and cal_stop_req is
   raised while it is still stopped. cal_stop_ack must rise within 400 cycles
   and CAL_ABORT must follow.
2. Register reset during the solve. This case is part of the clock_stop run
   (iteration 2).
3. A reference iteration gives the solve-to-commit boundary (a stop request
   placed in its solve step). In a later identical iteration smp_clk stops two
   cycles before that boundary and smp_clk_valid falls 0.5 ns before the
   calibration edge of the boundary. CAL_ABORT must be raised. If the store
   had already taken the commit request, the set must be complete
   (section 11 of the specification). The next iteration must then reach its
   commit, which a software commit turns into CAL_DROP.
4. A calibration reset 250 cycles into an iteration, with CAL_RUN still set,
   starts the next iteration at once. Its commit must lie within the
   calibration tolerance of a clean iteration from the same identity set.
5. cal_stop_req is raised 0, 1, 2 ... cycles after a calibration reset
   release with CAL_RUN set, and the acknowledge time is taken from the
   release. Before the capture request the acknowledge comes at IDLE or at
   the snapshot boundary, both within 60 cycles. After it, the acknowledge
   cannot come before the 512 sample cycles of the capture (410 calibration
   cycles). An acknowledge between 60 and 410 cycles fails, and so does an
   early acknowledge at any position after the first one that waited. The
   sweep ends six positions after the first one that waited.
6. A sample-clock stop inside the solver's update. An iteration like that of
   case 3 is started from the identity set, and CAL_RUN is cleared 100 cycles
   into it. smp_clk stops about two calibration cycles before smp_clk_valid
   falls, and the fall comes half a calibration cycle after the edge that lies
   8 cycles before the boundary of case 3. The flag and the registered abort
   pulse bring the abort to the solver in the fourth of the five update cycles
   of the last coefficient of the last phase. CAL_ABORT must be raised and the
   iteration must not commit. CAL_CFG is then set to TONE_BIN = 37 and
   MU_SHIFT = 0, and one iteration runs on ``cal_o{ORDER}_tone.hex``. Its
   commit must equal one entry of ``cal_o{ORDER}_first.hex``, as in the
   calibration run. No calibration reset may come between the two iterations,
   because it would return the solver to its reset state. A scratch copy of
   the bench that printed the solver state showed the abort in the fourth
   update cycle with seeds 1, 2, 3, 7 and 11, and in the fifth and third with
   the stop one cycle later and one cycle earlier.

2.9 bin175
----------

The stimulus is ``cal_o{ORDER}_tone.hex``, repeated as in the calibration
run, and CAL_CFG is set to TONE_BIN = 175 and MU_SHIFT = 0. Three single
iterations run from the identity set. The first starts after power-up, and
each of the other two follows a software commit of zeros and starts at tone
phase 170 or 341, so that the three capture at different offsets. Every
commit must equal one entry of ``cal_o{ORDER}_bin175_first.hex`` bit for
bit, ITER_COUNT must count the commits, and no CAL_ABORT or CAL_DROP may
occur. A missing case file fails the run.

The third harmonic of bin 175 is bin 13 (525 mod 512), close to DC. There K
is close to 2, so the recurrence builds up the DC part of the powers, and s2
is large when re = s1 - rnd(COS s2, 16) is formed. An error in a low bit of
an engine's COS copy therefore moves re of its lanes by many LSB, and with
MU_SHIFT = 0 the update rounds none of it away. In the bench's other tables
bit 8 of COS is 1 at every harmonic except the third of bin 111 (bin 333),
which lies far from DC.

2.10 large_start
----------------

The stimulus is ``cal_o{ORDER}_tone.hex``, repeated as in the calibration
run, and CAL_CFG is set to TONE_BIN = 37 and MU_SHIFT = 0. Before each of
two single iterations, software commits the start set of c\ :sub:`2` =
131,071 and c\ :sub:`4` = 65,536 in every lane (c\ :sub:`4` only from
``ORDER`` = 4 on, every other coefficient 0), and COEF_ACTIVE must read it
back. The second iteration starts at tone phase 256, so that the two
capture at different offsets. Every commit must equal one entry of
``cal_o{ORDER}_large_first.hex`` bit for bit, and no CAL_ABORT or CAL_DROP
may occur. A missing case file fails the run.

The tables are written by ``model/gen_start_cases.py``. With c\ :sub:`2`
near 1.0 the corrected tone carries a second harmonic near full scale, and
the right-hand side b\ :sub:`0` of every phase reaches 2\ :sup:`31` from
``ORDER`` = 4 on (31 bits at ``ORDER`` = 3). The solver then works with
values whose exponent is 0 or above, which no run from the identity set or
from the small random sets gives. The run shares its round loop with
bin175, whose first round starts from the power-up set instead of a
software commit.

3 Four-state check
==================

``tb/taimen_hdc_xcheck_tb.sv`` runs in the four-state simulator from an
unknown start. The resets are asserted for four reg_clk cycles and released,
then the bench reads ID, writes IRQ_ENABLE, a shadow coefficient, COMMIT and
CTRL.CAL_RUN, raises and lowers cal_stop_req, and reads STATUS, IRQ_STATUS and
COEF_ACTIVE, for about 300 reg_clk cycles. At every falling edge of reg_clk
from the second reset edge on, cor_valid, cal_stop_ack, reg_irq and the five
AXI ready and valid outputs must be 0 or 1. The bench ends with XCHECK PASS
or with $fatal. ``+undriven=NAME`` leaves one reset port floating, which must
make the check fail.

4 Results
=========

The results of the runs are given in the table below.

The RTL run was built with Verilator 5.046 (``--binary --timing``), the PDK's
cell and SRAM models, and the RTL's default ``ORDER``, which was 3 at the time.
Every run was repeated with seeds 1, 2 and 7 and passed each time. The table
gives seed 1, with four runs at a time on four cores. The runs take about
4.8 s of CPU time together, and the build about 20 s. After the exact tables were added, the
calibration run was repeated with seeds 1, 2 and 7 and the other runs with
seed 1 only. Their times in the table are from before that change, except
for calibration.

=============  ==========  =======  ============================================
Run            Result      Seconds  Figures
=============  ==========  =======  ============================================
workload       BENCH PASS  0.19     samples_per_cycle 8, latency_cycles 6,
                                    iteration_cycles 4,376, order 3
evaluator      BENCH PASS  0.13     4,096 vectors compared
calibration    BENCH PASS  0.45     first commits exact at offsets 47, 65, 14,
                                    474 and 303, within 14 LSB after two
                                    iterations (tolerance 58)
clock_stop     BENCH PASS  0.32     reapply_cycles 19, stop_run_cycles 18,396
resets         BENCH PASS  0.75
commit_resets  BENCH PASS  3.94     commits taken for cal_rst_n from 9 cycles
                                    before ITER_DONE on
axi            BENCH PASS  0.17
cases          BENCH PASS  0.58     case 4 within 5 LSB, case 5 waits from
                                    20 cycles after the release, case 6
                                    commit exact at offset 93
=============  ==========  =======  ============================================

A scratch copy of the RTL in which the store ignored sw_dirty failed the axi
run (calibration commit accepted after a software commit, ITER_COUNT counting
a dropped commit). The four-state bench passed and failed with each of the
three reset ports left floating, as section 3 describes.

The bin175 run was added at release 2.0. On that RTL (``ORDER`` = 3) it
passed with seeds 1, 2 and 3, run alone from the sign-off's bench build, as
given in the table below. In the sign-off's bench check its run took 0.24 s,
and all ten runs took 6.3 s together, one core each.

=====  ==========  =======  ============================================
Seed   Result      Seconds  First commits exact at offsets
=====  ==========  =======  ============================================
1      BENCH PASS  0.41     47, 195 and 366
2      BENCH PASS  0.41     47, 196 and 367
3      BENCH PASS  0.42     47, 195 and 366
=====  ==========  =======  ============================================

At ``ORDER`` = 4 (commit ``3a1f807`` and the large_start run added to it),
the sign-off's bench check (``--only lock,design,bench``, 6 cores) passed
all eleven runs of the bench and the three runs of the internal top, as
given in the table below for the bench. The seconds are the simulator's
wall-clock time of each run in that check, 6.8 s for the eleven together,
against the limit of 16 s per run. The large_start and bin175 runs were
also repeated with seeds 2 and 7 from the same build and passed, with first
commits at offsets 465 and 279 (large_start) and 45, 193 and 364 (bin175)
with seed 2, and at the same offsets as seed 1 with seed 7.

=============  ==========  =======  ============================================
Run            Result      Seconds  Figures
=============  ==========  =======  ============================================
workload       BENCH PASS  0.30     samples_per_cycle 8, latency_cycles 8,
                                    iteration_cycles 9,880, order 4
evaluator      BENCH PASS  0.09     4,096 vectors compared
calibration    BENCH PASS  0.93     first commits exact at offsets 45, 436,
                                    311, 187, 394, 152, 280 and 408, within
                                    13 LSB after two iterations (tolerance 54)
clock_stop     BENCH PASS  0.44     reapply_cycles 21, stop_run_cycles 43,134
resets         BENCH PASS  0.55
commit_resets  BENCH PASS  3.22
axi            BENCH PASS  0.20
cases          BENCH PASS  0.60     case 4 within 4 LSB, case 6 commit exact
                                    at offset 226
scan           BENCH PASS  0.01     248 output words compared
bin175         BENCH PASS  0.29     first commits exact at offsets 45, 195 and
                                    365
large_start    BENCH PASS  0.19     first commits exact at offsets 465 and 281
=============  ==========  =======  ============================================

The timed aborts of section 1.3 were added at ``ORDER`` = 4. The internal
top was built with the simulator from the RTL, the two benches and the PDK's
cell and SRAM models, and its three runs passed with seeds 1, 2 and 7. In
clock_stop the abort pulse with the terms read fell at 244,415 ns, and the
one with the capture read at 333,145 ns with seed 1 and at 333,105 ns with
seeds 2 and 7. stop_run_cycles was 43,126 to 43,130, against 43,134 before.

Scratch copies of the RTL, each with the unit enable left out of the enable
of one kind of calibration group gate, were run in the same way. With the
earlier internal top, the capture read word and term copies had passed all
eleven runs of the bench with seed 1. The results with the timed aborts are
given in the table below.

==================================  ===============  ===================================================
Gate without the unit enable        Runs failed      Check, time at seed 1 (seeds 2 and 7)
==================================  ===============  ===================================================
u_capture_rd.g_macro[i].            clock_stop at    gate nesting, the word gate of macro 0 latched at
u_word_gate                         1, 2 and 7       1 with u_capture_rd_gate closed, at 333,155 ns
                                                     (333,115 ns), one cycle after the abort pulse
u_normal_eq.u_term_gate             clock_stop at    gate nesting, the term gate latched at 1 with
                                    1, 2 and 7       u_normal_gate closed, at 244,425 ns (the same),
                                                     one cycle after the abort pulse
u_coef_gate, u_bin_gate,            none             every run passed
u_datapath_gate, u_regs_gate,
u_staging_gate
==================================  ===============  ===================================================

The abort timing check was seen to fail on two scratch copies of the
internal top. With the first term read placed one cycle later, clock_stop
stopped at 244,425 ns on "timed abort missed the terms port read", and with
the capture abort never started it ended on "no timed abort reached a
capture port B read".

The sign-off's coverage check and a mutants-only run (``-j 4``, 433 s) built
the internal top on the RTL and on the flattened RTL and passed. Both timed
aborts reached their reads there, the terms one at 244,495 ns. The mutants
run gave 28 of 30 and 17 of 20, with the survivors of section 6.4.

5 Not covered
=============

The following cases are not covered by the bench yet.

* cal_rst_n is swept across the commit step at calibration-cycle resolution
  and reg_rst_n at reg_clk resolution. The smp_rst_n and all-resets cases are
  not swept across a calibration commit, because a sample reset does not take
  part in the commit handshake.
* The load and start sweeps place the reset inside a cycle at a random offset,
  not at every phase of smp_clk against the other clocks. Different seeds move
  smp_clk against cal_clk and reg_clk.
* Mid-capture and mid-solve are placed by time, calibrated on the first
  iteration of the run. They are confirmed only indirectly: a mid-capture
  stop request must wait at least 100 cycles, a mid-capture sample reset must
  abort, and a mid-solve sample reset must not.
* Cases 3 and 6 are placed on the boundary found with a stop probe in a
  reference iteration. A solver whose length depends on the data would move
  that boundary by the difference, and case 6's abort would then miss the
  update step it aims at by as much.
* Only first commits from the identity set are compared exactly. Later
  iterations depend on two or more capture offsets and are held to the
  tolerance.
* The exact tables were run at ``ORDER`` = 3 only. At ``ORDER`` = 6 the bin
  259 table leaves 1,543 of 4,096 phases without an update (zero pivot), so
  the check is weaker there.
* The bin 175 table leaves 2 of 4,096 phases without an update at
  ``ORDER`` = 3, 101 at 4, 97 at 5 and 1,509 at 6.
* The RTL defaulted to ``ORDER`` = 3 until release 3.0, which builds it at
  ``ORDER`` = 4 (section 6.3). A scratch copy with ``ORDER`` = 5 was
  run with seed 1 and passed every run. There the solve step took 4,204
  calibration cycles against the planned 1,500 (iteration 11,822 cycles
  against 9,380), and clock_stop took 49,198 sample cycles, within 2% of the
  50,000 limit. With the aborting events halfway into the solve it had
  taken 55,281.
* Scan shift is not simulated here. The scan run covers capture mode
  (``scan_mode`` 1, ``scan_en`` 0). Shifting through the 16 chains is
  simulated on the routed netlist by the scan shift check (``make
  scan-shift``).
* With ``+verilator+seed+9 +verilator+rand+reset+2`` the clock_stop run
  failed on an RTL build (no cal_stop_ack within 12,000 cycles). In that
  random start ``u_clk_rst.u_cal_reset_sync.held`` is 0, so cal_ctl_rst_n is
  low from time 0 and the power-up reset gives it no falling edge. The
  flip-flop ``u_goertzel_bank.busy`` is reset by that net and clocked through
  the closed Goertzel gate, so it keeps its start value of 1 and the stop is
  never allowed. Seeds 32 and 39 fail in the same way (at seed 39 through the
  busy flag of ``u_normal_eq``), and calibration fails at all three seeds
  with wrong first commits. In the PDK's cell models a flip-flop reset acts
  on its level. The synthesized netlist with those models was run in the
  four-state simulator from two random flip-flop starts with held at 0 and
  busy at 1. In both, busy was cleared at time 0 and clock_stop passed, so
  the design does not hang from that start.
  ``make random-starts`` therefore builds the RTL bench with initial edges
  (Taimen-HDC tool notes, section 3) and runs clock_stop, calibration,
  resets, commit_resets and scan at seeds 9, 32, 39, 1, 2 and 4. The results
  are given in the table below. ``make random-starts-bad`` builds the bench
  without initial edges and passes only if clock_stop fails at seed 9 on the
  stop handshake.

  =============  ===============  ===================
  Run            Initial edges    Without them
  =============  ===============  ===================
  clock_stop     pass             fails at 9, 32, 39
  calibration    pass             fails at 9, 32, 39
  resets         pass             pass
  commit_resets  pass             pass
  scan           pass             pass
  =============  ===============  ===================

  From an all-unknown start the same netlist failed clock_stop in the
  four-state simulator. Section 7 gives the cause, finding E1 of the
  Taimen-HDC design review, and its fix in ECO 1.
* TONE_BIN writes with only byte 2 strobed and an even low byte are not
  tested, because the specification does not say whether such a write
  covers TONE_BIN.
* The unit enable in the enable of five calibration group gates is not
  tested, because no cycle exists in which their load condition is 1 while
  the unit gate is closed. Apart from snap_load, each condition is decoded
  from registers of its own unit, clocked through the unit gate, so it keeps
  the value of the last edge that the gate let through. A unit gate closes after the last cycle of
  its step, after the cycle in which abort is pulsed (smp_clk_valid low, a
  register reset, or a sample reset before the capture is taken), after the
  snap_load cycle (solver), or at once when cal_ctl_rst_n is asserted, which
  also clears the units' control registers. A stop request adds no case,
  because the pause is entered only from IDLE or a boundary with every unit
  idle. The table below gives, for each group, why that last edge leaves the
  condition at 0. Scratch copies of the RTL without the unit enable in one of
  these gates passed the three runs of the internal top with seeds 1, 2 and
  7.

  ========================  ============================  ==========================================
  Group gate                Load condition                At the last edge of the unit gate
  ========================  ============================  ==========================================
  u_coef_gate               pass start (PASS, step 0,     the bank is IDLE when done is given, and
                            phase 0, not the tail)        the abort pulse and the reset put it there
  u_bin_gate                bin shift, or a SIN product   both are 0 from the last unload on, and
                            in stage B                    the abort pulse clears bin_shift and the
                                                          stage registers
  u_datapath_gate           busy                          cleared with done, by the abort pulse and
                                                          by the reset, and normal_start never
                                                          comes with the abort pulse
  u_regs_gate               write at A3, or the           the pipeline is empty and the solver IDLE
                            reciprocal write              at done and in the snap_load cycle, and
                                                          the abort pulse empties the pipeline
  u_staging_gate            snap_load or an update write  snap_load opens the unit gate itself, and
                                                          update writes are made only in S_UPDATE,
                                                          which done, the abort and the reset leave
  ========================  ============================  ==========================================

6 Mutation check
================

The sign-off mutation check at ``ORDER`` = 3 draws 30 mutants over all
modules (bar 26) and 20 in control logic (bar 14). It runs the nine runs of
section 2 and the three runs of the internal top of section 1.2. The check was
run on the RTL before and after the change of the Goertzel slot default
(Taimen-HDC design review, finding C1), with the results in the table below.
The change moves the draw after mutant 20, so the mutant numbers in this
section are those of the later run, with the earlier number in parentheses
where it differs.

=========  ========  ========  ======================================
RTL        All       Control   Survivors
=========  ========  ========  ======================================
before C1  28 of 30  18 of 20  8 and 21, and 96 and 102 in control
after C1   28 of 30  18 of 20  4 and 8, and 96 and 102 in control
=========  ========  ========  ======================================

The nine runs of section 2 alone caught 25 of 30 in both, and only they
count at a release, because the internal top is an extra bench of the
sign-off. With case 6 of the cases run they catch 26 (below).
With no mutant on, every run of both tops passed.

The mutants that survived earlier runs and are now caught are given in the
table below with the run that first failed. Each was repeated alone with its
own command from the check's run folder and failed in the same way.

=======  =======================================  ===================  ============================================
No.      Mutant                                   Run                  Failing check
=======  =======================================  ===================  ============================================
12       normal-equation clock gate enable        internal scan        gate pause, GATE of u_normal_gate is 1 in
         stuck at 1                                                    the first stop handshake on scan_clk
                                                                       (18,500 ns)
18       terms macro clocked on the falling edge  internal clock_stop  port clock, the terms A_CLK rises at a
                                                                       falling edge of cal_clk in the first
                                                                       MEASURE step (5,695 ns)
22 (23)  term read enable stuck at 1              internal clock_stop  port step, the terms port reads with every
                                                                       gate closed in the cycle after snap_load
                                                                       (965 ns)
19       cal root mux scan input inverted         scan                 cal_stop_ack changes at a falling edge of
                                                                       scan_clk in capture mode
27 (28)  divisor bit 6 stuck at 1 in the divider  calibration          the second bin 111 commit equals the model
         subtraction                                                   at no capture offset
31       solver update count not cleared when     cases                case 6, the commit after the abort in the
         an update starts                                              update equals the model at no capture
                                                                       offset, lane 0 c2 at 131,071 (329,370 ns)
=======  =======================================  ===================  ============================================

Mutants 12, 18 and 22 change nothing at the ports. The normal-equation unit
holds by its own conditions while its gate is open outside its steps, the
terms macro's inputs come from rising-edge registers and are stable at the
falling edge, and the extra term reads go to the address of the solver's last
read and are never taken. They are caught only by the internal top. A build
of that top on the flattened netlist also failed mutant 12 in the calibration
and clock_stop runs, and mutants 18 and 22 in the calibration run.

Each internal check was also seen to fail on a scratch copy of the RTL with
one fault planted, run with seed 1 as given in the table below. The gate
pause, port step and port clock checks on the calibration ports are shown to
fail by mutants 12, 22 and 18.

============================================  ===========  ================================================
Fault                                         Run          Failing check
============================================  ===========  ================================================
capture writer enable also 1 while idle       clock_stop   port pause, capture port A at 1,040 ns
CORDIC gate enable also 1 in NORMAL           calibration  gate set, open gates 01010 at 26,465 ns
u_cordic_gate renamed u_cordic_clock_gate     scan         binding, clock gate of no known unit at 0 ns
a sixth clock gate named u_normal_gate_spare  scan         binding, two checkers on the normal gate at 1 ns
scan input of the smp root mux inverted       scan         port clock, capture port A clock rises at
                                                           935.17 ns as scan_mode switches, with no
                                                           rising scan_clk
============================================  ===========  ================================================

With no mutant, the three internal runs also passed on the RTL with seeds 2
and 7 from a zero start and from an all-ones start, and the other six runs of
section 2 passed under the internal top with seed 1.

Mutant 31 changes nothing while every update runs to its end, because the
count is 0 after each coefficient and after a calibration reset. It shows only
when a sample-clock stop or a register reset aborts the solve in the third to
fifth cycle of an update. The next iteration then writes its first coefficient
before that value has been read and rounded, and case 6 of the cases run was
added for it. The commit check of the case was seen to fail on that mutant,
and its abort and no-commit checks on a scratch copy of the bench that dropped
smp_clk_valid 40 cycles after the boundary instead. With case 6 the check
caught 29 of 30 over all modules (26 by the nine runs alone) and 18 of 20 in
control, and the survivors were 8, 96 and 102.

Mutant 27 (28) changes the first bin 111 commit at 422 of the 512 capture
offsets, as a scratch copy of the model's divider with the same fault showed.
At bins 37 and 259 it changes no first commit at any offset. The first bin
111 round captures at offset 303, one of the offsets where the commit does
not change. The calibration run therefore adds three rounds started at tone
phases 128, 256 and 384, which capture at offsets 154, 282 and 411 with
seed 1.

The scan run starts in functional mode, applies a second calibration reset and
switches scan_mode to 1 with scan_en at 0 while every clock is low. With every
domain on scan_clk it reads ID and STATUS, writes and reads back every shadow
coefficient, commits the set and reads it from COEF_ACTIVE, compares 250
evaluator outputs with the model and runs three stop handshakes. The outputs
cor_data, cor_valid, cal_stop_ack, reg_irq and the AXI ready, valid and read
data must change only at a rising edge of scan_clk. The run then returns to
functional clocks, where the monitor must find the same set applied.

The survivors of the two runs are given in the table below with the reason
for each.

====  ==========================================  ==================================================
No.   Mutant                                      Reason
====  ==========================================  ==================================================
4     normal-equation first_im load condition     equivalent, and proved so in the runs where its
      stuck at 1                                  proof ends within its bound (section 7). The
                                                  only read of first_im that reaches a term is at
                                                  the edge right after a word_second edge, where
                                                  the extra loads give the same value
8     solver divide_count bit 2 stuck at 0 in     see below
      the reciprocal write enable
21    engine 2 slot 0 idle value 1 instead of 0   see below
      (before C1 only)
96    solver hazard on any source address         extra stalls only, and none occurs with this data:
                                                  iteration_cycles stays 4,376 in the workload run
102   CORDIC output latch enable inverted         the outputs load one edge after finish instead of
                                                  at it, from x, y and quadrant that hold until the
                                                  next start, and the bank takes them only when
                                                  the next pass starts
====  ==========================================  ==================================================

6.1 Mutants 8 and 21
--------------------

Mutant 8 makes the reciprocal write enable true at a divide_count of 33 or
37. The count is cleared in S_RECIP_CHECK, counts only in S_RECIP_RUN and
leaves that state when it reaches 33, so it never exceeds 33 in S_RECIP_RUN
and 34 anywhere. The compare that the mutant changes is gated by
S_RECIP_RUN, so no input sequence can expose it, at any ORDER. Both bounds
are proved on hdc_solver by k-induction from reset (``make
check-solver-count``, SymbiYosys with Yices), at ``ORDER`` = 3 then and at
``ORDER`` = 4 since release 3.0. ``make check-solver-count-bad``
claims a bound of 32 in S_RECIP_RUN, which the proof must not accept. The
compare itself serves the function, since it ends the division, so the RTL
is unchanged.

Mutant 21 set the input of a Goertzel slot to 1 in a cycle with no
recurrence selected. The sum of such a cycle is never used, because every
pass clears the states at its first step and the bins come only from the
selected recurrences of a pass, at every ORDER. The select logic of each
slot's last recurrence therefore served no function, which is finding C1 of
the Taimen-HDC design review. The slot now takes the input of its last
recurrence by default, and the mutant's code is gone.

6.2 Release 2.0 mutants
-----------------------

The draw on the release 2.0 RTL left mutant 10 as the only survivor that a
port test can reach. It holds bit 8 of the COS copy of Goertzel engine 3 at
1 (``rtl/hdc_goertzel_bank.sv``, line 302), and at ``ORDER`` = 3 that engine
serves lanes 6 and 7. The bin175 run of section 2.9 was added for it, as
given in the table below. The failing run was repeated alone with the
check's command file and failed in the same way, and the same binary passed
with no mutant on.

=================================  ===  ==================================  ==============================================
Addition                           No.  Failing run                         Failing check
=================================  ===  ==================================  ==============================================
bin175 run, with the tables        10   test=bin175,seed=1                  at 88,450 ns: "TONE_BIN 175, MU_SHIFT 0: first
``cal_o{ORDER}_bin175_first.hex``       (``mutants/runs/10.log.cmd``)       commit equals the model at no capture offset
                                                                            (nearest offset 47, 4 coefficients differ)",
                                                                            and the same in the other two rounds
=================================  ===  ==================================  ==============================================

A scratch copy of the model with that bit forced to 1 in lanes 6 and 7
chose the bin. At bin 175 with MU_SHIFT = 0 the first commit changes at all
512 capture offsets, and the changed set equals no entry of the table. The
third harmonic does the work: with the bit forced in the second harmonic's
pass alone, 145 offsets change. At bin 111 the fault changes 49 of the 512
offsets with MU_SHIFT = 2 and 47 with MU_SHIFT = 0, so the damping is not
what hides it there (section 8). None of those offsets is one at which the
calibration run captures with seed 1 (483, 154, 283 and 409).

The survivors at the ports for which no port test was added are given in
the table below with the reason for each, checked against the release 2.0
RTL. Mutants 11, 18 and 21 are caught by the internal top.

====  ============================================  ======================================================
No.   Mutant                                        Reason
====  ============================================  ======================================================
6     solver divide_count bit 2 stuck at 0 in the   out of reach at any ORDER, as mutant 8 of section 6.1
      reciprocal write enable                       (``make check-solver-count``)
11    normal-equation clock gate enable stuck at 1  with its gate open outside its steps the unit stays
                                                    idle, because its own read, write and pipeline
                                                    controls are 0 and the bins write enable and the
                                                    term read enable are 0 when the Goertzel and solver
                                                    gates close, so neither macro is enabled
18    terms macro clocked on the falling edge       the macro's inputs come from rising-edge registers
                                                    and it takes the same values half a cycle later.
                                                    Solver term reads are one-cycle pulses at least
                                                    three cycles apart and the read data hold until
                                                    the next read, so the registered term is the same
21    solver term read enable stuck at 1            the extra reads go to the address of the solver's
                                                    last term read, which loads only when a term
                                                    operation issues, and normal-equation writes take
                                                    the port first. Every term operation reads its own
                                                    address at the same edge as before, so the solver
                                                    takes the same data
96    hazard compare 'op_p_source == SRC_REG'       an operation that takes P from a term or from the
      stuck at 1 (control)                          accumulator carries P address 0. Register 0 is D_0,
                                                    written only by the single operation of pivot 0,
                                                    after which the sequencer waits for an empty
                                                    pipeline, so no extra stall ever occurs
102   CORDIC finish inverted as the load            cos_out loads in every cycle except the finish
      condition of cos_out (control)                edge. x, y and the quadrant hold from the last
                                                    rotation step until the next start, so the edge
                                                    after finish loads the final value, one edge before
                                                    the bank takes COS for the second harmonic and long
                                                    before it takes it for the others
====  ============================================  ======================================================

The mutation check was run five times on the release 2.0 RTL, as given in
the table below. Run 31 is the whole sign-off of commit ``d72d4cc``, before
the bin175 run, at the command's default of 15 cores. The other four ran
``--only lock,design,bench,mutants`` on the bench change: two at commit
``2599641`` with ``-j 6`` (the first while run 31 used the same machine) and
two at commit ``e6a5554`` with ``-j 15`` and ``-j 4`` on an otherwise idle
machine. Runs 32 and 33 are the whole sign-off and the release run of commit
``2d75f0a`` at the default core count, and a release run counts the main
bench alone in both columns. The machine has 15 cores. Every run with the bin175 run caught
mutant 10 there.

=========  ===  =====  ========  ========  ==============  ==============  ==================
Run        -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone
=========  ===  =====  ========  ========  ==============  ==============  ==================
run 31     15   496    28 of 30  18 of 20  25 of 30        18 of 20        3, 17, 101, 110
2599641    6    240    28 of 30  18 of 20  25 of 30        18 of 20        17, 101, 110
2599641    6    211    29 of 30  18 of 20  26 of 30        18 of 20        3, 17, 101, 110
e6a5554    15   155    28 of 30  18 of 20  25 of 30        18 of 20        17, 101, 110
e6a5554    4    325    28 of 30  18 of 20  25 of 30        18 of 20        17, 101, 110
run 32     15   298    29 of 30  18 of 20  26 of 30        18 of 20        3, 17, 101, 110
run 33     15   270    26 of 30  18 of 20  26 of 30        18 of 20        3, 17, 101, 110
=========  ===  =====  ========  ========  ==============  ==============  ==================

Mutant 3 (the first_im load condition, equivalent for the reason given for
mutant 4 in section 6) decides the release bar. Where its proof ends, the
mutant is replaced by mutant 31 (a solver register read address compare
stuck at 0), which the bin175 run catches, and the main bench catches 26 of
30, the bar. Where it does not, mutant 3 counts as a survivor and the main
bench catches 25. The proof's logs show a property-directed reachability
run bounded at 17 s of processor time. It proved the property in 13.1 s
(run 31), 9.5 s, 10.6 s (run 32) and 8.7 s (run 33), and in the other
three runs it was still running at 15 s, after which the last attempt,
bounded at 20 s, ended without output.
The logs of that proof differ from their first line on between runs of
the same RTL, and so does its time. It did not follow the job count: the proof failed at 4 jobs on an idle
machine and passed beside a whole sign-off. No job count was found at which
the bar holds with margin.

Only the RTL at ``ORDER`` = 3 was checked. The bin175 run is not part of
the internal top and was not run in the four-state simulator. On the
netlists it runs in the sign-off's gatesim check.

6.3 ORDER 4 mutants
-------------------

At ``ORDER`` = 4 (commit ``3a1f807``) the check draws again, 30 mutants over
all modules and 20 in control logic. Mutants 5, 17 and 101 are proved
equivalent and replaced. On that commit the ten runs of the bench caught 24
of 30 over all modules, two below the release bar of 26. The survivors
were 2, 22 and 29 over all modules and 96, 97 and 102 in control, and
mutants 13, 18 and 23 were caught by the internal top alone.

The large_start run of section 2.10 was added for mutant 2, as given in the
table below. The run was designed from the number formats of the solver
(section 6.5 of the Taimen-HDC specification) and the reference model: a
scratch copy of the model with the mutant's change showed that it alters
the first commit only where the right-hand side b\ :sub:`0` reaches
2\ :sup:`31`, which none of the bench's tables from the identity set
does. With the start set of the run, the change alters the first commit
at all 16 capture offsets tried (every 32nd). The failing run was repeated alone with
the check's command file and failed in the same way, and the run passed with
no mutant on.

=================================  ===  ===================================  ==============================================
Addition                           No.  Failing run                          Failing check
=================================  ===  ===================================  ==============================================
large_start run, with the tables   2    test=large_start,seed=1              at 106,430 ns: "large start set, TONE_BIN 37,
``cal_o{ORDER}_large_first.hex``        (``mutants/runs/2.log.cmd``)         MU_SHIFT 0: first commit equals the model at
                                                                             no capture offset (nearest offset 465, 4
                                                                             coefficients differ)", and the same in the
                                                                             second round (offset 281)
=================================  ===  ===================================  ==============================================

Mutant 2 holds exponent bit 8 of register 12 at 1 where the P port reads
it. At ``ORDER`` = 4 that register is y\ :sub:`0`, and after the forward
substitution it holds -b\ :sub:`0`, which the back-substitution step of
row 0 reads through the P port. Only an exponent of 0 or above has bit 8 at 0,
so only a term of 2\ :sup:`31` or more shows the fault.

No port test can reach the other survivors and the internal-only mutants.
The reason for each is given in the table below. These reasons were
checked against the RTL, which was read for this purpose only.

====  ============================================  ======================================================
No.   Mutant                                        Reason
====  ============================================  ======================================================
13    normal-equation clock gate enable stuck at 1  as mutant 11 of section 6.2. The unit waits for its
                                                    start, the bins write enable falls with the last
                                                    unload word and at an abort, and the term read
                                                    enable is 0 outside SOLVE, so neither macro is
                                                    enabled while the gate is open outside its steps
18    terms macro clocked on the falling edge       as mutant 18 of section 6.2. Its inputs come from
                                                    rising-edge registers, so it takes the same values
                                                    half a cycle earlier, and the term data are
                                                    registered two rising edges after the enable
23    solver term read enable stuck at 1            as mutant 21 of section 6.2. The extra reads go to
                                                    the last term address, the normal-equation writes
                                                    take the port first, and every term operation
                                                    still reads its own address at the same edge
22    solver divide_count bit 2 stuck at 0 in the   the compare also holds at a count of 37, and only
      reciprocal write enable                       in S_RECIP_RUN, where the count stays at 33 or
                                                    below. ``make check-solver-count`` proves the bound
                                                    at ``ORDER`` = 4 in 1.8 s, and the false bound of
                                                    ``make check-solver-count-bad`` fails, as it must
29    bit 3 of the destination stuck at 1 in the    issues are at least three cycles apart, so the
      P-source hazard compare                       compare matters only against the operation issued
                                                    just before. Registers 0 to 7 (L, D) are written by
                                                    the last operation of a pivot, after which the
                                                    sequencer waits for an empty pipeline, and by the
                                                    last operation of a column. That one is followed
                                                    by a term read or by the first scratch operation
                                                    of the next pivot, which reads L\ :sub:`j+1,0`.
                                                    This is the register just written only for N = 2,
                                                    so at ``ORDER`` = 4 no stall is lost or added
96    hazard compare 'op_p_source == SRC_REG'       as in section 6.2. Register 0 is D\ :sub:`0`, written
      stuck at 1 (control)                          only by the single operation of pivot 0, after which
                                                    the sequencer waits for an empty pipeline, so no
                                                    extra stall occurs
97    Goertzel abort not clearing the power chain   the bits left in the chain shift on when the bank's
      of engine 6 (control)                         gate opens at the next MEASURE, during the wait for
                                                    the first CORDIC result, and only load engine 6's
                                                    power registers. The read delay and the sample load
                                                    are still cleared, and every pass forms every power
                                                    of a sample again before its recurrence reads it
102   CORDIC finish inverted as the load            as in section 6.2. The final value is loaded at the
      condition of cos_out (control)                edge at which done rises, and the bank takes COS at
                                                    the pass start one edge later. An abort ends a
                                                    rotation with done low, and the bank then awaits
                                                    the done of its own next start
====  ============================================  ======================================================

Mutants 29 and 96 could only add or remove solver stall cycles. The
specification gives the solver's cycle count as a measurement (section 6.5)
and bounds the iteration at 18,000 calibration cycles, but it does not fix
the schedule cycle by cycle, so a port check of the iteration length would
not follow from it. In any case neither mutant changes it at ``ORDER`` = 4.
With either one on, as with mutants 2, 22, 97 and 102, the workload run
printed iteration_cycles 9,880, the value without a mutant.

The mutation check was run three times at ``ORDER`` = 4, as given in the
table below, with ``--only lock,design,bench,mutants``. The first run is on
commit ``3a1f807`` and the other two include the large_start run. Other
work used the same machine at the time, with a load average of about 8 on
its 15 cores when it was read. Time is that of the mutants check. The proof
times are the processor time that each proof's log reports, and each proof
is bounded at 20 s of processor time, its preparation included.

=========  ===  =====  ========  ========  ==============  ==============  ===================
Commit     -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone     (proof time, s)
=========  ===  =====  ========  ========  ==============  ==============  ===================
3a1f807    6    310    27 of 30  17 of 20  24 of 30        17 of 20        5 (17.2), 17 (7.0),
                                                                           101 (0.03)
135cccc    6    317    28 of 30  17 of 20  25 of 30        17 of 20        5 (15.9), 17 (6.6),
                                                                           101 (0.03)
135cccc    4    421    28 of 30  17 of 20  25 of 30        17 of 20        5 (16.4), 17 (7.2),
                                                                           101 (0.03)
=========  ===  =====  ========  ========  ==============  ==============  ===================

The three proofs finished in every run, but the proof of mutant 5 took 18.3
to 19.9 s of wall-clock time against its bound of 20 s. Where it does not
finish, mutant 5 counts as a survivor and mutant 31, which the calibration
run catches, leaves the draw, so the main bench would catch 24 of 30. The
proofs of the survivors ran to their bound without a verdict.

With the large_start run the bench catches 25 of 30 at the ports, one below
the release bar of 26, and the bar does not hold at ``ORDER`` = 4. The five
mutants it misses are the two survivors 22 and 29 and the three mutants
caught only by the internal top, and none of them can be reached from the
ports. In control the bench catches 17 of 20 against a bar of 14. The
internal top still catches mutants 13, 18 and 23, but it does not count at
a release.

The mutation check ran on the RTL at ``ORDER`` = 4 only. The sign-off's
gate-level simulation of run 36 (Taimen-HDC run records) passed the
large_start run on the synthesized and the routed netlists, with the other
ten runs. The run was not run in the four-state simulator, and it is not
part of the internal top.

The recorded sign-off run (run 36, 8 cores, other work on the machine)
proved mutants 17 and 101 equivalent, but the proof of mutant 5 ran out, so
the main bench caught 24 of 30 and both tops together 27 of 30. In the
first sign-off run of the same layout (run 35, before the large_start run)
the proof of mutant 5 ran out as well.

From a clean checkout of ``f2e516e``, on 15 cores with nothing else
running and the sign-off command at its default core count, ``make
signoff`` (run 37) and the release run (run 38) both proved mutants 5, 17
and 101 equivalent. The main bench caught 25 of 30 in each, and the
release run failed on the bar of 26 with every other check passing. In
runs 35 and 36 the log of mutant 5's proof was left empty when the proof
reached its bound, so no proof time is recorded for it there. The mutants
runs of this RTL are tabled in the Taimen-HDC run records, run 37.

6.4 Release 4.0 mutants
-----------------------

The clock gates of release 4.0 changed the RTL, so the check draws again,
30 mutants over all modules and 20 in control logic. The main bench is
locked from this release on, so no run was added to it. Mutant 16 holds
read_pending at 1 in the enable of a capture read word gate, which changes
no output, and the check proved it equivalent, as it did control mutant
103. The main bench catches 25 of 30 at the ports, one below the release
bar of 26. It misses the two survivors 5 and 22 and the three mutants 14,
18 and 23 that only the internal top catches. In control the main bench
catches 17 of 20 against a bar of 14, with survivors 96, 97 and 104. No
port test can reach any of these, for the reasons in the table below, which
were checked against the RTL.

====  ============================================  ======================================================
No.   Mutant                                        Reason
====  ============================================  ======================================================
5     word_second stuck at 1 as the load            equivalent. first_im is read only as operand_a in the
      condition of first_im                         cycle after word_second, and the mutant reloads it at
                                                    that same edge, whose read takes the value of the
                                                    edge before. The datapath gate opens for both edges
                                                    while busy, so the gate does not change this
22    solver divide_count bit 2 stuck at 0 in the   as mutant 22 of section 6.3, proved by ``make
      reciprocal write enable                       check-solver-count``
14    normal-equation unit gate enable stuck at 1   as mutant 13 of section 6.3
18    terms macro clocked on the falling edge       as mutant 18 of section 6.3
23    solver term read enable stuck at 1            as mutant 23 of section 6.3
96    hazard compare 'op_p_source == SRC_REG'       as mutant 96 of section 6.3
      stuck at 1 (control)
97    Goertzel abort not clearing the power chain   as mutant 97 of section 6.3
      of engine 6 (control)
104   CORDIC finish inverted as the load            as mutant 102 of section 6.3
      condition of cos_out (control)
====  ============================================  ======================================================

The mutants run of the release 4.0 RTL is given in the table below. It was
run with ``--only mutants`` at 12 jobs, on the machine's 15 cores with
nothing else of the project running. The proof times are those that each
proof's log reports, and each proof is bounded at 20 s of processor time.

=========  ===  =====  ========  ========  ==============  ==============  ===================
Commit     -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone     (proof time, s)
=========  ===  =====  ========  ========  ==============  ==============  ===================
69d3c3e    12   220    28 of 30  17 of 20  25 of 30        17 of 20        16 (4.3), 103 (0.03)
=========  ===  =====  ========  ========  ==============  ==============  ===================

The proofs of mutants 5 and 22 reached their bound without a verdict (the
last lines of their logs read 15.4 s and 6.4 s before the bound stopped
them). Mutant 5's change is the first_im load condition that was proved
equivalent within the bound at release 3.0. The sign-off runs of the
release are given in the Taimen-HDC run records, runs 44 to 46.

6.5 Release 5.0 mutants
-----------------------

Release 5.0 keeps the RTL of release 4.0, and the internal top gained the
timed aborts of section 1.3. The check drew the same 30 and 20 mutants, and
the results are those of section 6.4, as given in the table below for the
recorded sign-off run of the release layout (Taimen-HDC run records, run
53). That run had all its checks in parallel at 8 jobs on the machine's 15
cores, so the time is that of the mutants check among them. The proof times
are those that each proof's log reports.

=========  ===  =====  ========  ========  ==============  ==============  ===================
Commit     -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone     (proof time, s)
=========  ===  =====  ========  ========  ==============  ==============  ===================
6d1c19f    8    1,538  28 of 30  17 of 20  25 of 30        17 of 20        16 (3.1), 103 (0.03)
=========  ===  =====  ========  ========  ==============  ==============  ===================

The survivors are 5 and 22, and 96, 97 and 104 in control, as in section
6.4. The proofs of mutants 5 and 22 again reached their bound without a
verdict (the last lines of their logs read 16.4 s and 5.6 s).


6.6 Release 7.0 mutants
-----------------------

Release 7.0 changes calibration control and the coefficient store. The
check drew the same 30 and 20 mutants, with the same numbers and changes,
and no mutant of the draw lies on a changed line. The results of the
recorded sign-off run of the release layout (Taimen-HDC run records, run
68, all checks in parallel at 8 jobs) are given in the table below. The
proof times were not read for this release.

=========  ===  =====  ========  ========  ==============  ==============  ===================
Commit     -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone
=========  ===  =====  ========  ========  ==============  ==============  ===================
0031026    8    1,578  28 of 30  17 of 20  25 of 30        17 of 20        16, 103
=========  ===  =====  ========  ========  ==============  ==============  ===================

The survivors are 5 and 22, and 96, 97 and 104 in control, and the internal
top alone catches 14, 18 and 23, as in section 6.4.

6.7 Release 8.0 mutants
-----------------------

Release 8.0 changes the CORDIC, the capture reader and the normal-equation
unit. The check drew the same 30 and 20 mutants, with the same numbers and
changes. Two of them lie in changed files, on lines that the change left
as they were: mutant 16 (read_pending stuck at 1 in the enable of a capture
read word gate), which is again proved equivalent, and mutant 104 (the
CORDIC's finish inverted as the load condition of cos_out), which survives
for the reason given for it in section 6.3 (as mutant 102). The results of the recorded sign-off run of the release
layout (Taimen-HDC run records, run 72, all checks in parallel at 8 jobs)
are given in the table below. The proof times were not read for this
release.

=========  ===  =====  ========  ========  ==============  ==============  ===================
Commit     -j   Time   All       Control   All, main       Control, main   Proved equivalent
                (s)                        bench alone     bench alone
=========  ===  =====  ========  ========  ==============  ==============  ===================
fb2182b    8    1,575  28 of 30  17 of 20  25 of 30        17 of 20        16, 103
=========  ===  =====  ========  ========  ==============  ==============  ===================

The survivors are 5 and 22, and 96, 97 and 104 in control, and the internal
top alone catches 14, 18 and 23, as in section 6.4. The release run of the
release candidate (run 74) gave the same results.

7 Unknown start of the netlist
==============================

The requirements ask for a four-state simulation in which no control output
is unknown after reset. ``make four-state-netlist`` runs clock_stop,
calibration and resets of the bench on a netlist in the four-state simulator,
from an all-unknown start with the PDK's cell and SRAM models and no
delays. With ``+min_resets`` the bench asserts the three resets together at
power-up, clear of every clock edge, and releases each after its minimum
length of section 10.3 of the Taimen-HDC specification (16, 20 and 40 ns).
From each reset's first release the bench fails on an unknown or floating
cor_valid, cal_stop_ack, reg_irq or AXI ready or valid output, sampled at
every falling reg_clk edge. These two bench changes are part of ECO 1's
patch, and two-state runs are unchanged by them. The check is given in the
table below, with seed 1 and each run's first failure.

===========================  ====================================  ===========  ===========
Netlist                      clock_stop                            calibration  resets
===========================  ====================================  ===========  ===========
1.0, synthesized             fails, reg_irq unknown at 28,950 ns   fails        passes
1.0, routed (the -bad run)   fails, reg_irq unknown at 28,950 ns   fails        passes
ECO 1, routed                passes                                passes       passes
===========================  ====================================  ===========  ===========

The first unknown was traced in a waveform of the synthesized 1.0 netlist
from 28,400 to 29,000 ns, after the normal-equation step of the first
iteration ended at 28,645 ns. The first operation of the solve (S_PIVOT,
phase 0, j = 0) reads the pivot term, which is 0 here, and writes D_0 without
accumulating. At its align stage, 28,810 ns, align_subtract takes the sign of
the accumulator, which has no reset and has not been written since power-up.
The subtract is built as sg13g2_xor2_1 gates on align_small with
align_subtract, so with align_small at 0 every bit of the sum became unknown
at 28,831 ns, the unknown pivot was written to regs[0] at 28,840 ns, and
S_RECIP_CHECK took the unknown pivot_bad into the state register at
28,865 ns. Before that edge no control flip-flop of the solver was unknown.

The value cannot change the result. When the accumulator is not added,
augend_zero forces the aligned addend to 0, and the sum is then the product
whatever the sign. ``make accumulator-start`` shows it on the 1.0 RTL: the
RTL bench, built like the random-start bench, sets the accumulator to 0,
all ones, the sign alone, all but the sign, and alternate ones after the
resets, from the same random start of every other register (seeds 1, 2 and
3), and the solver trace at every solver clock edge, the cal_stop_ack and
reg_irq edges and the bench's own lines are the same for the five values in
clock_stop, calibration and cases. ``make accumulator-start-bad`` holds the
accumulator at its start value for the whole run, and the calibration and
cases traces then differ, which the check reports.

ECO 1 therefore resets only the accumulator's sign. A copy of the routed 1.0
netlist with only that pin moved to the solver's reset tree passed the three
runs, as does the ECO's own routed netlist. ``make four-state-netlist-bad``
runs the check on the routed 1.0 netlist and passes only if clock_stop fails
on the unknown reg_irq. Only seed 1 was run, and the other six runs of the
bench were not run in the four-state simulator.

The mutation check draws again on the ECO's RTL. In the ECO's ordinary
sign-off of run 21 its draw caught 28 of 30 over all modules and 18 of 20 in
control logic, and the nine runs at the ports caught 25 of 30, one below the
release bar of 26. The survivors over all modules were 4 and 8, and mutants
12, 18 and 22 are caught by the internal bench alone, as in section 6.
Mutant 4 is the first_im load condition of section 6, equivalent by the
reason given there, so no test at any level can catch it. Its proof is
bounded at 20 s of processor time, and in run 21 it was left undecided, so
the mutant counted as a survivor. Where the proof finishes, mutant 4 is
replaced by the next one drawn (31, the solver's update count with its
pipe_empty arm never taken), which the cases run catches. The release run
of the ECO's configuration with four cores proved mutants 4 and 17 and gave
26 of 30 at the ports and 18 of 20 in control, with SIGNOFF PASS; with 15 and
8 cores the proof of mutant 4 did not finish beside the other checks, and
the runs failed on 25 of 30 (Taimen-HDC run records, run 23).


8 Release 2.0
=============

Release 2.0 shares the Goertzel and solver multipliers (Taimen-HDC
specification, sections 6.3 and 6.5) and folds ECO 1's reset of the
accumulator's sign into the RTL. The bench is the locked bench of release
1.1, unchanged. At ``ORDER`` = 3 every run passed except the workload run,
as given in the table below (Taimen-HDC run records, run 25).

=============  ==========  ============================================
Run            Result      Figures
=============  ==========  ============================================
workload       BENCH FAIL  cor_valid low in -1 of 21,250 cycles,
                           samples_per_cycle 8.000, latency_cycles 6,
                           iteration_cycles 8,492
clock_stop     BENCH PASS  reapply_cycles 20, stop_run_cycles 38,975
other seven    BENCH PASS
internal top   BENCH PASS  clock_stop, calibration and scan
=============  ==========  ============================================

The workload run counts sample edges at each rising edge and valid words at
each falling edge. Its window opens at a falling edge of the sample grid, in
the same time step as the count of valid words, and closes at an instant of
the register clock after the second ITER_DONE. Where that instant falls in
the second half of a sample cycle, one more valid word than edges is
counted, although cor_valid is 1 in every cycle. Which half it falls in
follows the length of the iterations, so the release 1.1 RTL fails the same
way at ``ORDER`` = 6. With the window opened and closed 1 ns after a falling
edge of the grid, in a scratch copy of the bench, every seed tried passes
on both releases. The design's timing was not changed to avoid the race.
The bench now opens and closes the window in that way, with no other
change, and with it every run passes on the release 2.0 RTL and on both
netlists, the workload run passes at seeds 1 to 6, and the release 1.1 RTL
passes every run at ``ORDER`` = 3 (Taimen-HDC run records, run 31).

The sign-off's coverage and mutation checks refuse to run while a bench run
fails. Before the bench was mended, on the scratch copy with the mended window they gave 97.5% of lines
and 96.6% of branches, and the draw on the release 2.0 RTL caught 28 of 30
over all modules and 18 of 20 in control, with mutants 3, 17, 101 and 110
proved equivalent. The nine runs at the ports caught 25 of 30, one below the
release bar of 26. Mutants 11, 18 and 21 are caught by the internal top
alone. The survivors are 6 (the divider count compared with 33 with bit 2
stuck at 0, out of reach by ``make check-solver-count``), 10 (bit 8 of one
engine's COS copy stuck at 1), and 96 and 102 in control. Mutant 10 changes
COS only where its bit 8 is 0, which among the bench's tones happens only at
the third harmonic of bin 111, where it changes the first commit at only 49
of the 512 capture offsets, none of them an offset at which the calibration
run captures (section 6.2). ``make coef-copies``
runs the calibration run in a top of its own (``taimen_hdc_coef_tb``) that
compares the four engines' copies of K, COS and SIN at every bank clock edge
after the first load. It passed on the RTL (22 loads, 68,509 edges
compared), and ``make coef-copies-bad``, which holds bit 8 of engine 3's COS
copy at 1 as mutant 10 does, fails at 633,930 ns in the bin 111 iterations.
The sign-off cannot run this top as an extra bench, because its mutation
check builds benches on the flat RTL that Yosys writes, where the copies
have no hierarchical names, so mutant 10 still counts as a survivor there.
The bin175 run of section 2.9 has since caught mutant 10 at the ports.

``make four-state``, ``make random-starts`` and ``make accumulator-start``
pass on the release 2.0 RTL.

ECO 1's reset of the accumulator's sign is part of the RTL of release 2.0,
so ``make four-state-netlist`` runs on the routed netlist of main with no
ECO, with the bench's own ``+min_resets``, at seeds 1, 2 and 3. On the
layout of run 26 all nine runs passed (clock_stop, calibration and resets at
each seed). ``make four-state-netlist-bad`` ties the RESET_B pin of that one
register high in a copy of the same netlist (``checks/prepare_netlist.py
--tie-reset``), and clock_stop and calibration then fail at every seed on an
unknown cal_stop_ack, about 70 us into the run, while resets passes.


9 Unit testbenches
==================

Three unit testbenches check calibration control, the coefficient store and
the measurement units at the cycles where their handshakes meet domain
events, aborts and software. They are SystemVerilog, built by Verilator (``--binary --timing``) through
``tests/unit/run_bench.sh``, and run by ``make ci`` with the other unit tests.
Each prints one PASS or FAIL line per case and a summary line, and its
``run.sh`` exits non-zero on any failed case or a failed build. With
``RTL_DIR`` set, the RTL files found in that folder replace those in
``rtl/``.

9.1 cal_pause
-------------

``tests/unit/cal_pause/tb_cal_pause.sv`` runs ``hdc_cal_ctrl`` behind the
real ``hdc_clk_rst``, so that the flags come from the design's own reset and
bit synchronizers (Taimen-HDC specification, section 10.2), and with the real
capture writer on the sample control reset. The clock mux cell is a one-line
model in ``tests/unit/clock_mux_cell.sv``. The measure, normal-equation and
solve units are counters in the bench, busy for 300, 40 and 120 cycles, and
each store acknowledge follows its request through one hdc_sync_bit on
reg_clk. smp_clk runs at 8 ns, cal_clk at 10 ns and reg_clk at 20 ns, rising
with every second cal_clk edge.

Each case starts from all three resets and runs one iteration, with CAL_RUN
lowered as soon as snap_req rises. cal_stop_req is raised in the step before
the chosen boundary. While cal_stop_ack is 1 the bench waits 2 to 20 reg_clk
cycles, stops cal_clk (or leaves it running), applies the event, waits 1 to
100 reg_clk cycles, restarts cal_clk, and lowers cal_stop_req 1, 8, 40 or 200
calibration cycles later. The events are listed in the table below.

==================  ==========================================================
Event               Applied as
==================  ==========================================================
sample-clock stop   smp_clk held low, smp_clk_valid low for 1 ns to 2 us
sample reset        smp_rst_n low for 16 ns with smp_clk running
register reset      reg_rst_n low for 40 ns
none                reference case
==================  ==========================================================

The 96 cases take every event at three boundaries, with cal_clk stopped and
running, at each of the four delays. The expected outcome follows sections
10.4, 10.6, 11 and 12 of the specification and is given in the table below.

==================  ===============  ====================================
Event               SNAP to CAPTURE  MEASURE to NORMAL, SOLVE to COMMIT
==================  ===============  ====================================
sample-clock stop   abort            abort
sample reset        abort            commit
register reset      abort            abort
none                commit           commit
==================  ===============  ====================================

Every case checks the following.

* cal_stop_ack rises at the chosen boundary. While it is 1 no step starts, no
  request rises and no abort is reported, and it falls at the third cal_clk
  edge after cal_stop_req falls.
* The event raises its own flag once and no other flag.
* An abort raises cal_abort_event once, within four calibration cycles after
  cal_stop_ack falls, with one unit abort pulse and no commit_req.
* A case without an abort gives one commit_req, one commit and no abort.
* Calibration then returns to IDLE. cal_active and every request are 0, and a
  new cal_stop_req is acknowledged at the third edge.

9.2 commit_race
---------------

``tests/unit/commit_race/tb_commit_race.sv`` runs ``hdc_coef_store`` and
``hdc_regs`` at ``ORDER`` = 4 and writes COMMIT through the AXI port. The bench
drives snap_req and commit_req as calibration control does, from a cal_clk
edge that falls between two reg_clk edges, and answers each load six sample
edges after it sees load_req.

Each case starts from a register reset, commits an old set, writes a new set
into COEF_SHADOW and, before a commit_req, takes a snapshot so that sw_dirty
is 0. The request is then raised so that the store's synchronized copy rises
at edge R, and COMMIT = 1 is written at one edge from R - 4 to R + 4, or not
at all. The old, software and calibration sets differ in every word, so the
order in which the store takes them is read from its output. The 20 cases
expect the outcomes in the table below (specification, sections 4.1 and 4.4,
and interface document, sections 6.2 and 7).

==========  ==============  =====================================================
Request     COMMIT written  Expected
==========  ==============  =====================================================
commit_req  R - 4 to R      software set applied, calibration commit dropped
                            after it (CAL_DROP), no ITER_DONE, ITER_COUNT 0
commit_req  R + 1 to R + 4  calibration set taken at R + 1 (ITER_DONE,
                            ITER_COUNT 1), software set applied after it
commit_req  not written     calibration set taken at R + 1
snap_req    R - 4 to R      snapshot granted only after the software set has
                            been applied and loaded
snap_req    R + 1 to R + 4  snapshot granted at R + 1 on the old set, software
                            set applied after the snapshot ends
snap_req    not written     snapshot granted at R + 1
==========  ==============  =====================================================

With the write at R, the write pulse and the synchronized request meet in one
cycle, and the software commit must win. With the write at R + 1 the store
takes the request at the write's own edge, before the commit is pending.
Every case also checks that a STATUS read captured at the edge after the write
returns COMMIT_PENDING = 1, that a read after the write response returns
COMMIT_PENDING or LOAD_BUSY, that IRQ_STATUS and ITER_COUNT agree with the
store's ITER_DONE and CAL_DROP pulses, and that COEF_ACTIVE reads the final
set.

9.3 measure_abort
-----------------

``tests/unit/measure_abort/tb_measure_abort.sv`` connects calibration
control, the four unit clock gates, the capture writer and macros, the
capture reader, the CORDIC, the Goertzel bank and the normal equations as the
top level does. The snapshot and commit handshakes and the solver are stubs
in the bench, and the abort flags are driven straight into calibration
control. ``run.sh`` builds it at ``ORDER`` = 3, 4 and 5 with the data of
``tests/unit/measure/gen_capture.py`` (tone bin 37).

A clean iteration first records the cycles, counted from the entry to
MEASURE, in which a CORDIC rotation is in progress (2 to 22 and 24 to 44,
then 2,085 to 2,105 at ``ORDER`` = 4, and 1,572 to 1,592 and 3,120 to 3,140
at ``ORDER`` = 5). An abort is then decided in every such cycle and in one
cycle on either side, from a register reset and a sample-clock stop in turn.
That gives 46, 69 and 92 cases at ``ORDER`` = 3, 4 and 5, with one more case
that aborts in SOLVE while the solver stub issues a term read. Each case
checks the following (specification, sections 6.2, 6.3.3, 7 and 9.4).

* The iteration that calibration control starts next writes every bin once
  with the model's value and every term once with the model's value, and its
  measurement takes as many cycles as the clean one.
* From the edge after the abort to the next MEASURE, the CORDIC's busy and
  done, the bank's busy, the capture read enable and read_pending, the bin
  write enable, the enables of the bins and terms macros and
  term_read_pending are 0.
* At the next MEASURE no CORDIC done arrives before the bank's first start
  has been taken.

The bench does not cover the real solver's abort, aborts in CAPTURE or held
across a pause, the abort flags' synchronizers, another tone bin or another
phase between smp_clk and cal_clk. The idle checks name internal signals of
the capture reader and the normal-equation unit.

9.4 Results
-----------

The first two testbenches were run on the RTL of f309905 and on its parent, with the
parent's ``hdc_cal_ctrl.sv`` and ``hdc_coef_store.sv`` copied into a scratch
folder under ``build/`` and given by ``RTL_DIR``. The results are given in the
table below. The times are wall-clock for a clean build and the run, with
four threads. The simulation itself takes under 0.4 s of each.

===========  ===========  ======================  =======
Testbench    RTL          Result                  Seconds
===========  ===========  ======================  =======
cal_pause    f309905      96 passed, 0 failed     6.3
cal_pause    f309905^     40 passed, 56 failed    6.4
commit_race  f309905      20 passed, 0 failed     9.2
commit_race  f309905^     18 passed, 2 failed     9.8
===========  ===========  ======================  =======

measure_abort was run on the RTL of fb2182b and, with ``RTL_DIR``, on the
RTL of release 7.0 (twice, with the same result). The release 7.0 RTL has no
abort input on the CORDIC or the capture reader, so ``run.sh`` leaves those
two connections out there. The results are given in the table below, with
wall-clock seconds for a clean build and the run of all three orders at
four threads.

=============  ===========  ======================  =======
Testbench      RTL          Result                  Seconds
=============  ===========  ======================  =======
measure_abort  fb2182b      207 passed, 0 failed    40
measure_abort  release 7.0  19 passed, 188 failed   40
=============  ===========  ======================  =======

On the release 7.0 RTL the failed checks were the following. With the abort
three cycles before a rotation's done falls, the held rotation finished when
the gate opened, and its done came before the bank's first start. In the
first rotation (cycle 19) that result has the right angle, and the
measurement only ended 20 cycles early. In every later rotation (cycle 41 at
every order, 2,102 at ``ORDER`` = 4, 1,589 and 3,137 at ``ORDER`` = 5)
harmonic 2 was measured with another harmonic's result, so bins and terms
were wrong (at ``ORDER`` = 3, 24 of 48 bins and 40 of 40 terms). An abort one
cycle later left done at 1, which also came before the start. The idle check
failed in 188 cases, on the CORDIC's busy or done left at 1 and on
read_pending or term_read_pending left at 1.

On the parent every cal_pause case that expects an abort fails, also when
cal_stop_req falls one cycle after the restart, because the flag has cleared
before calibration leaves the pause. The iteration runs on and commits, as in
the case below::

   FAIL   8  sample-clock stop  SNAP to CAPTURE    cal_clk stopped  lowered after   1  abort     (wait 20, restart 27, gap 90 ns): 0 abort reports; 0 unit aborts; commit after the abort (1 requests, 1 taken);

commit_race fails on the parent only with the write at R. The store takes the
calibration set at R + 1 and applies the software set 12 edges later, and it
grants a snapshot at R + 1 on the old set::

   FAIL  5  commit_req  COMMIT write at R    software first  sets C at R+1, S at R+13: wrong sets or order; 1 ITER_DONE, 0 CAL_DROP, ITER_COUNT 1, IRQ_STATUS 0001;
   FAIL 15  snap_req    COMMIT write at R    software first  sets S at R+6: snapshot granted at R+1 on set O, LOAD_BUSY 0;
