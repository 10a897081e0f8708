=========================
Taimen-HDC specification
=========================

1 Design
========

Taimen-HDC corrects the harmonic distortion of a 1.0 GS/s converter. The
converter delivers eight 12-bit samples (lanes 0 to 7, one per phase) every
125 MHz sample cycle. The evaluator applies each lane's inverse polynomial and
sends eight 16-bit corrected samples to the down-converter at the same
rate. With a reference tone injected, a calibration engine on its own clock
captures 512 cycles of raw and corrected samples, measures the residual
harmonics of each phase, solves for a coefficient update and commits the new
set to all lanes at one sample edge.

The block is one hardened level, ``taimen_hdc``, implemented flat in IHP
SG13G2. Its only parameter is ``ORDER``, the highest power corrected. The RTL
supports 3 to 6 and does not check the value at elaboration. At ``ORDER`` = 6
the clock-stop run takes 65,030 sample cycles against the limit of 50,000
(section 6.3.1), so a build is legal at ``ORDER`` = 3 to 5. Every lane has
N = ``ORDER`` - 1 coefficients, c\ :sub:`2` to c\ :sub:`ORDER`. The delivered
block is built at ``ORDER`` = 4, the legal value whose synthesized size is
nearest the planned 115,000 cells. It has 119,484 cells at synthesis, against
174,093 at ``ORDER`` = 5 (Taimen-HDC run records, setting ORDER from cell
count). Release 2.0 was built at ``ORDER`` = 3 and kept the function of
release 1.1 at every port. Figures that depend on ``ORDER`` are for the
planned ``ORDER`` = 5 unless a formula or a table by ``ORDER`` is given, and
the value at the delivered ``ORDER`` = 4 is given beside them where a reader
needs it. Figures of the layout are for the delivered block.

The block contains the units in the table below. Each module is one file in
``rtl/`` of the same name.

===================  ==================================  =====  =====================================================
Unit                 Modules                             Clock  Function
===================  ==================================  =====  =====================================================
Evaluator            hdc_evaluator, 8 x hdc_eval_lane    smp    Horner evaluation per lane, two coefficient banks
Capture              hdc_capture_wr, hdc_capture_rd      smp,   512-cycle capture into seven macros, read-back
                                                         cal
Goertzel bank        hdc_goertzel_bank,                  cal    Bins of the residual and of each raw-sample power
                     4 or 8 x hdc_goertzel_engine
CORDIC               hdc_cordic                          cal    cos and sin of each harmonic angle
Normal equations     hdc_normal_eq                       cal    Per-phase normal-equation terms
Solver               hdc_solver                          cal    LDL\ :sup:`T` solve, damped update into staging bank
Calibration control  hdc_cal_ctrl                        cal    Iteration sequence, aborts, clock-stop handshake
Coefficient store    hdc_coef_store                      reg    Committed set, snapshot, commit, loads
Register file        hdc_regs                            reg    AXI4-Lite slave and software registers
Clock and reset      hdc_clk_rst                         all    Root muxes, reset synchronizers, cross-domain flags
===================  ==================================  =====  =====================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers hdc_sram_2p_512x32, hdc_sram_1p_512x64, hdc_sram_1p_256x48,
hdc_clock_gate, hdc_clock_mux, hdc_sync_bit and hdc_reset_sync. The five
calibration units that run only in some steps have unit clock gates, and
register groups that hold their value in most cycles have group clock gates
in every domain (section 9.4). The ports, the register map and the programming sequence
are given in the Taimen-HDC interface document.

Calibration is iterative. Every iteration measures the residual with the
current set applied and makes one damped Gauss-Newton update,
c = c + mu dc with mu = 2\ :sup:`-d`. Within an iteration each phase's N x N
system is solved directly, because its columns are nearly parallel for a pure
tone (x\ :sup:`3` and x\ :sup:`5` are about 11 degrees apart), and relaxation
sweeps would leave most of the error.


2 Number formats
================

All datapath quantities are two's complement fixed point, as listed in the
table below. Value is the real number that the integer code represents.

==============================  =====  ===================  ====================================
Quantity                        Width  Format               Value
==============================  =====  ===================  ====================================
Sample x (converter lane)       12     signed               X / 2\ :sup:`11`
Corrected y (output lane)       16     signed               Y / 2\ :sup:`15`
Coefficient c\ :sub:`k`         18     signed               C / 2\ :sup:`17`, range [-1, 1)
Power p\ :sub:`k`               16     signed               P / 2\ :sup:`15`
Goertzel state                  36     signed, wraps        S / 2\ :sup:`17`
Goertzel coefficient K          18     signed               K / 2\ :sup:`16` (K = 2 cos w)
CORDIC cos, sin                 18     signed               / 2\ :sup:`16`
Bin re, im                      32     signed, saturated    / 2\ :sup:`17`
Normal-equation term            48     signed, saturated    sum of bin products / 2\ :sup:`16`
==============================  =====  ===================  ====================================

Two operators are used throughout. rnd(a, n) = (a + 2\ :sup:`n-1`) >>> n for
n >= 1, an arithmetic shift that rounds half up, and rnd(a, 0) = a.
sat_w(v) clamps v to the signed w-bit range, and wrap_w(v) keeps the low w
bits as a signed value.


3 Evaluator
===========

3.1 Arithmetic
--------------

Every lane evaluates y = x + c\ :sub:`2` x\ :sup:`2` + ... +
c\ :sub:`ORDER` x\ :sup:`ORDER` in Horner form with the active bank's
coefficients C\ :sub:`k`. The result is bit exact to the following sequence::

    T   = sign_extend_20(C_ORDER)
    for k = ORDER-1 down to 2:
        T = sat_20(C_k + rnd(X * T, 11))        20-bit, value T / 2^17
    X2  = X * X                                 23-bit unsigned, value / 2^22
    Y17 = (X <<< 6) + rnd(X2 * T, 22)           value / 2^17
    Y   = sat_16(rnd(Y17, 2))

With every coefficient zero (the identity set) the output is the input
scaled to 16 bits.

3.2 Pipeline and latency
------------------------

The lane pipeline has an input register, ``ORDER`` - 1 multiply-add steps of
exactly two sample cycles each, and an output register that rounds and
saturates. The corrected sample for the input taken at sample edge E is on
cor_data after edge E + 2 ``ORDER`` - 1. A testbench that drives at one edge
and samples at a later edge sees it 2 ``ORDER`` edges after it was driven (10
at ``ORDER`` = 5, 8 at ``ORDER`` = 4). The limit is 2 ``ORDER`` + 2, so a step
can never take a third cycle. X, X\ :sup:`2`, the valid bit and the bank
select travel with the data, and every step reads its coefficient from the
bank named by the bank bit of its own stage. Every output sample is thus
computed with exactly one coefficient set, and all eight lanes change set at
the same input sample.

In each step the first cycle forms the product and the second adds the
coefficient, rounds and saturates. The rounding constant and the coefficient
are added in one carry-propagate adder, because rnd(p, 11) + C equals
(p + 2\ :sup:`10` + C 2\ :sup:`11`) >> 11 for any p. The stages at
``ORDER`` = 5 are given in the table below, where stage s is the register
written at edge E + s. Every other order adds or removes a pair of Horner
stages.

=====  ====================================================  =======
Stage  Content                                               Bits
=====  ====================================================  =======
0      X (input register), bank bit                          12 + 1
1      X C\ :sub:`5` (bits 31 to 10 kept), X\ :sup:`2`       22 + 22
2      T = sat_20(C\ :sub:`4` + rnd(X T, 11))                20
3      X T                                                   22
4      T = sat_20(C\ :sub:`3` + rnd(X T, 11))                20
5      X T                                                   22
6      T = sat_20(C\ :sub:`2` + rnd(X T, 11))                20
7      X\ :sup:`2` T (bits 43 to 21 kept)                    23
8      Y17 = (X <<< 6) + rnd(X\ :sup:`2` T, 22)              22
9      Y = sat_16(rnd(Y17, 2)), raw X (output register)      16 + 12
=====  ====================================================  =======

X\ :sup:`2` is stored in 22 bits, without bit 1, which is always 0 for a
square.

The output stage also feeds the capture writer: cap_raw (the X of the same
sample, packed like adc_data), cap_cor (equal to cor_data) and cap_valid
(equal to cor_valid).

3.3 Output valid
----------------

cor_valid is 0 while the sample control reset (section 10.1) is asserted.
After release, cor_valid is 1 for an output sample only if that sample entered
the pipeline while the domain was running and after the first bank flip since
the release. A sample that enters at the edge of that flip still uses the old
bank and is marked invalid. After a reset or a clock restart cor_valid
therefore rises when the reloaded set first reaches the output. cor_data is
not defined while cor_valid is 0.

The valid bit runs in a shift register of 2 ``ORDER`` stages beside the
lanes, reset by the sample control reset. cor_valid and cap_valid are both
its last stage.


4 Coefficient store, commit and reload
======================================

4.1 Store and bus packing
-------------------------

The coefficient store in the register domain holds the committed set of
8 lanes x N coefficients of 18 bits, reset to 0 (the identity set). The store, the
staging bank of the solver and the software shadow registers share one bus
packing. Coefficient k (2 to ``ORDER``) of lane l is at bits
[((l N) + (k - 2)) 18 +: 18], for a width of 8 N 18 bits (576 at
``ORDER`` = 5, 432 at ``ORDER`` = 4).

The store changes at exactly three events:

* a software commit, which copies the shadow registers into the store,
* an accepted calibration commit, which copies the staging bank,
* a register reset, which clears it to the identity set.

Either commit is deferred while a load or a snapshot handshake is in
progress, because the store must stay unchanged from the rise of load_req to
the fall of load_ack and for the whole of a snapshot. The store serves one
load handshake and one calibration handshake at a time. A load may run while
a snapshot or commit handshake is open, since a load does not change the
store. In an idle cycle the store serves the requests in the order of the
table below.

========  ===========================================  ===========================
Priority  Condition                                    Action
========  ===========================================  ===========================
1         load wanted, or synchronized need_load       raise load_req
2         software commit pending                      store = shadow, sw_dirty = 1
3         synchronized commit_req                      accept or drop, commit_ack
4         synchronized snap_req                        sw_dirty = 0, snap_ack
========  ===========================================  ===========================

Every store change marks a load wanted. The shadow registers are copied when
the software commit is applied, not when COMMIT is written. A snapshot is
granted only after every pending software commit has been applied and loaded,
and a calibration commit that meets a pending software commit is dropped.

4.2 Loads into the evaluator
----------------------------

The evaluator always loads from the store. After every store change, and
whenever the synchronized need_load is 1, the store runs one four-phase load:
load_req rises, the store waits for the synchronized load_ack to rise, drops
load_req and waits for load_ack to fall. After a register reset the load of
the identity set starts without a request from software.

The evaluator side of the load runs in the sample domain as follows.

1. Idle. When the synchronized load_req is 1 and the register-reset flag
   smp_reg_reset_seen is 0, the whole store bus is copied into the inactive
   bank of every lane at one edge (E).
2. Wait. Five more edges (E + 1 to E + 5) follow. If smp_reg_reset_seen is 1
   or the synchronized load_req is 0 at any of them, the load is dropped
   without a flip.
3. Flip. At E + 5, if nothing was dropped, bank_sel flips, load_ack rises and
   need_load clears.
4. Acknowledge. load_ack stays 1 until the synchronized load_req is 0, then
   falls. A dropped load keeps load_ack at 0 and waits for load_req to fall.

need_load is a sample-domain register with reset value 1, so it asks for a
load after every sample reset and every sample-clock restart. The coefficient
banks have no reset. bank_sel resets to 0.

The store bus crosses to the sample domain as data qualified by this
handshake. load_req rises one register cycle after the store changes and
reaches the state machine three sample edges later, so the bus has been stable
for at least 36 ns at the copy edge. Its paths to the banks are bounded to one
sample period (section 9.2), so the copied bus has settled well before that
edge. A copy never overwrites a bank that samples in flight still read. The
last coefficient read of a sample is 2 (``ORDER`` - 2) edges after it entered
(4 at ``ORDER`` = 4, 8 at ``ORDER`` = 6), while a second load needs four
synchronizer passes after a flip, never fewer than 16 sample edges. A load
takes about ten register cycles while the sample clock runs.

The five edges between copy and flip cover the register-reset flag. A
register reset that corrupts the copied set reaches smp_reg_reset_seen through
its two synchronizers within three edges after the copy, and is still seen
before E + 5 with one extra cycle of metastability. The banks have no reset
and change only at a copy. Each bank of each lane is clocked through its own
clock gate (u_bank0_gate, u_bank1_gate, section 9.4), which the copy opens.

4.3 Reapply after a restart
---------------------------

After a sample-clock restart or a sample reset, the last committed set must be
applied again within 64 sample cycles of the release. smp_clk_valid low clears
the sample control reset at once, which sets need_load and clears load_ack.
The store sees need_load within three register cycles, even while smp_clk is
stopped, and raises load_req. The time from the release to the first valid
output is given in the table below, in sample cycles, for a restart with the
request already raised (usual) and for one where the store first finishes a
load it had open (worst case).

=======================================  ==========================  ==========================
Step                                     Usual                       Worst case
=======================================  ==========================  ==========================
Reset release (hdc_reset_sync)           2                           2
Store finishes an open load              0                           5
Store sees need_load, raises request     0                           10
Request synchronized, copy               3                           3
Wait, flip                               5                           5
Flip to valid output                     2 ``ORDER`` to              2 ``ORDER`` to
                                         2 ``ORDER`` + 2             2 ``ORDER`` + 2
Total                                    2 ``ORDER`` + 10 to         2 ``ORDER`` + 25 to
                                         2 ``ORDER`` + 12            2 ``ORDER`` + 27
=======================================  ==========================  ==========================

At the delivered ``ORDER`` = 4 the usual case takes 18 to 20 sample cycles
and the worst case 33 to 35. The longest worst case, 37 to 39 sample cycles
at ``ORDER`` = 6, is within the limit. A simulation of the top at
``ORDER`` = 5 gave 10 cycles to the flip and 20 to the first valid output
after a stop with the request already raised. The clock-stop run measures
the worst case over its restarts (reapply_cycles), 21 sample cycles at
``ORDER`` = 4 (run 36).

4.4 Snapshot and calibration commit
-----------------------------------

Calibration works on a copy of the store and returns its result through two
four-phase handshakes. The request comes from the calibration domain and the
acknowledge from the register domain, and each side synchronizes the other
side's level with hdc_sync_bit.

* Snapshot. Calibration raises snap_req. The store waits until no load is in
  progress or wanted, clears sw_dirty, raises snap_ack and holds the store
  unchanged until snap_req falls. On the synchronized snap_ack, calibration
  copies the store into its staging bank at one calibration edge and drops
  snap_req.
* Commit. Calibration raises commit_req with the staging bank held. When the
  store is idle, sees the synchronized commit_req and has no software commit
  pending, it copies the staging bank into the store at one register edge if
  sw_dirty is 0. If sw_dirty is 1 the commit is dropped. At the next register
  edge ITER_DONE is raised and ITER_COUNT counts, or CAL_DROP is raised. In
  both cases commit_ack is held until commit_req falls.

sw_dirty is a register-domain bit with reset value 1. It is set by a software
commit and by a register reset and cleared at a snapshot. A calibration result
computed against a set that software or a reset has since replaced is thus
never committed. A software commit is pending from the register edge of the
COMMIT write, so a calibration commit or snapshot is granted only at a later
edge, after the software set has been applied.

The store and staging buses cross between the calibration and register
domains as data, timed as synchronous paths. Each is held by its handshake
while the other side copies it, and the staging bank has no reset, so a
calibration reset cannot change it under a commit.


5 Capture
=========

The capture writer (sample domain) stores 512 consecutive output samples, raw
and corrected, into the seven capture macros. Its reset is the sample control
reset, so a sample reset or a sample-clock stop returns it to idle at once and
asynchronously. Its states are listed in the table below.

=====  ====================================================================
State  Behaviour
=====  ====================================================================
IDLE   Goes to ARM on the synchronized cap_req = 1.
ARM    Waits for cap_valid = 1, then writes word 0 from the current sample
       and goes to WRITE.
WRITE  Writes one word per sample cycle, words 0 to 511 from consecutive
       cycles, then goes to DONE.
DONE   Holds until the synchronized cap_req is 0, then goes to IDLE.
=====  ====================================================================

In ARM and WRITE a synchronized cap_req of 0 aborts the capture and returns
the writer to IDLE, and a write already in flight completes at that edge.
cap_busy (state not IDLE) and cap_done (state DONE) are registered outputs.
cap_req passes one hdc_sync_bit in the writer.

A capture word is loaded into the write registers at one edge and written by
the macros at the next. The writer's timing in sample cycles is given in the
table below.

===================  =========================================================
Edge                 Event
===================  =========================================================
E0                   synchronized cap_req seen in IDLE, state ARM, cap_busy
                     rises
first cap_valid      word 0 loaded into the write registers, state WRITE
next 511 edges       words 1 to 511 loaded, one per edge
next edge            word 511 written, state DONE, cap_done rises
===================  =========================================================

Calibration control raises cap_req only when its synchronized cap_busy is 0.
Its synchronizers of cap_busy and cap_done have no reset, so they keep the
true level of the writer through a calibration reset. The capture is taken as
complete on the synchronized cap_done = 1 while cap_req is 1, and cap_req then
falls. The capture is read only after that, so the write and read ports never
work on the macros at the same time.

The reader (calibration domain) passes rd_enable and rd_addr of cycle t
straight to the seven macros, which read at edge t + 1. The data are
registered beside the macro at edge t + 2, so rd_raw and rd_cor are valid in
cycle t + 2 (read latency 2) and hold until the next read.


6 Calibration arithmetic
========================

6.1 Tone and harmonics
----------------------

The tone bin m (TONE_BIN) is odd, so that no harmonic folds onto another or
onto DC. For harmonic h = 2 to ``ORDER`` the bin index is
a\ :sub:`h` = (h m) mod 512 and the angle is w\ :sub:`h` =
2 pi a\ :sub:`h` / 512. The arithmetic of every calibration unit is bit exact
with the reference model.

Calibration is designed to reduce the harmonics when every harmonic bin
a\ :sub:`h` lies at least seven bins from DC. Nearer, the DC part of the
powers leaks into that bin through the rounding of K (section 6.2), and at
TONE_BIN = 1, 255, 257 and 511 the harmonics do not fall. The requirements
set no tone frequency. The reference case at TONE_BIN = 259 (section 6.6)
remains a check of the arithmetic.

6.2 CORDIC
----------

hdc_cordic computes cos w and sin w as 18-bit values / 2\ :sup:`16` in
circular rotation mode, one iteration per cycle, starting from y = 0 and
x = 1 / A\ :sub:`n` as described in *Co-Procesador Matemático de Funciones
Trigonométricas en un Sistema Embebido Basado en FPGA*, sections 2.2 and 2.3.
The angle input is the bin index a (9 bits), and the rotation works on the
first quadrant, a[6:0]. The fixed-point formats are given in the table below.

===========  =====  =================================================
Quantity     Width  Value
===========  =====  =================================================
x, y         22     signed, / 2\ :sup:`20`
z            24     signed, turns / 2\ :sup:`24`
Start x      22     636751 = round(2\ :sup:`20` / A\ :sub:`18`)
Start z      24     a[6:0] << 15
Iterations   18     i = 0 to 17
===========  =====  =================================================

The arctangent table holds round(atan(2\ :sup:`-i`) / (2 pi) x
2\ :sup:`24`) for i = 0 to 17: 2097152, 1238021, 654136, 332050, 166669,
83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20.

Each iteration takes d = +1 when z >= 0 and d = -1 otherwise, and computes
x' = x - d (y >>> i), y' = y + d (x >>> i) and z' = z - d atan\ :sub:`i`.
After the last iteration c = (x + 8) >>> 4 and s = (y + 8) >>> 4. The
quadrant a[8:7] then maps (c, s) to the 18-bit outputs as given in the table
below.

========  ======  ======
Quadrant  COS     SIN
========  ======  ======
0         c       s
1         -s      c
2         -c      -s
3         s       -c
========  ======  ======

Over all 512 angles the error is at most 1 LSB (2\ :sup:`-16`). done is
asserted 20 cycles after start, and the outputs hold until the next start. A
start during a rotation restarts it. An abort ends a rotation with busy and
done low, and the outputs keep the last finished result. Abort takes priority
over a start in the same cycle. The Goertzel bank forms K = sat_18(2 COS).

6.3 Goertzel bank
-----------------

There is one pass per harmonic h. In every pass each lane runs ``ORDER``
recurrences r = 0 to ``ORDER`` - 1 over the 512 samples n of the capture.
The recurrence inputs are the corrected sample (v\ :sub:`0` = Y) and the
raw-sample powers (v\ :sub:`r` = p\ :sub:`r+1` for r >= 1)::

    p_2 = sat_16(rnd(X * X, 7))
    p_k = sat_16(rnd(p_(k-1) * X, 11))           k = 3 .. ORDER

    s   = wrap_36((v <<< 2) + rnd(K * s1, 16) - s2)      s1 = s2 = 0 at n = 0

    after n = 511, s1 = s[511] and s2 = s[510]:
    re  = sat_32(s1 - rnd(COS * s2, 16))
    im  = sat_32(rnd(SIN * s2, 16))

6.3.1 Sharing
~~~~~~~~~~~~~

The recurrences are run by slots. A slot has one 18 x 36 multiplier for the
K s1, COS s2 and SIN s2 products and takes one recurrence per cycle. An
engine (hdc_goertzel_engine) serves L lanes with S slots and one or two
16 x 12 multipliers for the powers. Its W = L ``ORDER`` recurrences are
numbered w = l ``ORDER`` + r over its lanes l, and slot s runs
w = s C to (s + 1) C - 1, with C = ceil(W / S) cycles per sample. Engine e
serves lanes e L to e L + L - 1. The degree of sharing follows ``ORDER`` as
given in the table below.

=========  =====  =====  =======  ==  ======================  =====================
``ORDER``  L      S      Engines  C   18 x 36 multipliers     16 x 12 multipliers
=========  =====  =====  =======  ==  ======================  =====================
3          2      1      4        6   4                       4
4          1      1      8        4   8                       8
5          1      2      8        3   16                      16
6          1      2      8        3   16                      16
=========  =====  =====  =======  ==  ======================  =====================

For release 2.0, built at ``ORDER`` = 3, the target was at most 37,000
cells, half of the release 1.1 bank. The options that were weighed are listed in the table below, with the
cells of hdc_goertzel_bank at synthesis (``make synth``, release 2.0 RTL,
option B from a copy built with L = 1) and the measurement in calibration
cycles.

======  =============================================  ==========  ===========
Option  Structure                                      Cells       Measurement
======  =============================================  ==========  ===========
A       one lane per engine, two slots (release 1.1)   74,494      2,111
B       one lane per engine, one slot                  46,393      3,139
C       two lanes per engine, one slot (release 2.0)   28,269      6,229
D       as A, with multiples of K formed once per      not built   2,111
        pass for all engines
======  =============================================  ==========  ===========

Option D keeps 16 multipliers and removes only about a third of each one's
partial products, so it cannot reach half of option A. Option B misses the
target. Option C meets it and keeps the iteration and the clock-stop run
within their limits, as given in the table below. At the delivered
``ORDER`` = 4 every engine serves one lane with one slot, the structure of
option B, and hdc_goertzel_bank has 49,672 cells at synthesis (commit
``3a1f807``).

At ``ORDER`` = 5 and 6 one slot per lane would make the measurement 4,112
and 7,710 cycles longer. At ``ORDER`` = 5 the clock-stop run already takes
49,211 sample cycles, and at ``ORDER`` = 6 the iteration would exceed 18,000,
so those orders keep two slots per lane. The iteration and the clock-stop run
at each ``ORDER`` are given in the table below, from the workload and
clock_stop runs of the top-level testbench on copies of the RTL built at each
``ORDER`` (run 25).

=========  ==========  ===========  ===============  ===============
``ORDER``  Iteration   Clock-stop   Iteration, 1.1   Clock-stop, 1.1
=========  ==========  ===========  ===============  ===============
3          8,492       38,975       4,376            18,396
4          9,880       43,128       not run          not run
5          11,822      49,211       11,822           49,198
6          15,888      65,030       15,888           65,030
=========  ==========  ===========  ===============  ===============

On the delivered RTL at ``ORDER`` = 4 the sign-off testbench measures an
iteration of 9,880 calibration cycles and a clock-stop run of 43,134 sample
cycles (Taimen-HDC run records, run 35).

The limits are 18,000 calibration cycles and 50,000 sample cycles. At
``ORDER`` = 6 the clock-stop run exceeds its limit by 30%, with the bank
unchanged from release 1.1, which exceeds it by the same amount. There the
solver's 6,000 cycles and a measurement of 7,816 fill most of each iteration,
so ``ORDER`` = 6 is not legal until both are shortened (Taimen-HDC design
review, finding G1).

6.3.2 Schedule
~~~~~~~~~~~~~~

Recurrence w of sample n enters its slot's multiplier at pass cycle
(n + 1) C + w, so slot 1 runs one step behind slot 0. The product is
registered, the next cycle adds 4 v and subtracts s2, and the result returns
to the multiplier C cycles later through a ring of C - 1 state registers. The
loop therefore has C cycles per step.

The capture is read at pass cycle n C, all seven macros at the same address
n, with n rising from 0 to 511 once in every pass. The sample registers of
every lane load at n C + 2. With one slot, one 16 x 12 multiplier forms the
L (``ORDER`` - 1) powers of the engine's lanes, one per cycle from n C + 3,
lane by lane with k rising. Since that chain is shorter than C, every power
of sample n is ready before its recurrence needs it and is replaced only
after it. The corrected sample of lane 0 of an engine is used before the next
sample loads. The other lanes' corrected samples are used after it, so they
are copied with the last power of the chain, which also serves sample 511,
after which no sample loads. With two slots, powers p\ :sub:`2` to
p\ :sub:`C+1` are formed by one multiplier, one per cycle from n C + 3, and
the remaining powers by a second multiplier from a copy of the sample taken
at n C + C + 2. p\ :sub:`2` is formed as rnd(16 X X, 11), which equals
rnd(X X, 7), so one rounding and saturation path serves every power.

After sample 511 every recurrence makes two more trips around its ring, the
first for re and the second for im, on the same multiplier. The bins leave
the slots into a shift buffer of W words per engine, in the order of w.
During the first 8 ``ORDER`` cycles of the next pass the buffers shift
through engine 0 into the bins memory, lane by lane with r ascending. After
the last pass the same unload runs alone. The CORDIC for harmonic h + 1 is
started at the beginning of pass h, and its result is taken into K, COS and
SIN at the beginning of pass h + 1.

A pass takes 514 C + W + 1 cycles. Its step counter runs from 0 to
514 + floor(W / C) (516 at ``ORDER`` = 6, 10 bits) and its phase counter from
0 to C - 1 (3 bits). A measurement adds 21 cycles for the
first CORDIC result, 8 ``ORDER`` for the unload after the last pass and two
cycles of hand-over. The cycles from start to done, as measured in the unit
testbench, are given in the table below, with those of release 1.1.

=========  ==  ======  ===========  ===============
``ORDER``  C   Pass    Measurement  Release 1.1
=========  ==  ======  ===========  ===============
3          6   3,091   6,229        2,111
4          4   2,061   6,238        3,154
5          3   1,548   6,255        6,255
6          3   1,549   7,816        7,816
=========  ==  ======  ===========  ===============

6.3.3 Aborts and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~

An abort (section 11) returns the pass sequence to idle and clears the read
delay, the power chain and the COS, SIN and select controls of the adding
stage in every engine in the same cycle, so no power, bin or bins-memory
write of the aborted pass follows it. Abort takes priority over a start of
the bank and over the CORDIC start of a pass, and no CORDIC start is issued
in an abort cycle. The CORDIC takes its angle and quadrant at start, so a
result that it holds is never mapped with a later angle. The abort reaches
the CORDIC at the edge at which its gate is still open and ends a rotation in
progress (section 6.2). When the gates open at the next MEASURE, the bank's
first start is therefore answered only by its own rotation. The CORDIC's busy
does not take part in the stop handshake of section 12.
Ring states, sample registers, powers and bin buffers are datapath and keep
their values. A new start clears the states of every recurrence at its first
step, and every bin is written by its own pass before it is unloaded, so none
of those values reaches the bins memory.

6.4 Normal equations
--------------------

For phase l, let P\ :sub:`h,i` be the bin of recurrence r = i + 1 (the
column of c\ :sub:`i+2`) and E\ :sub:`h` the bin of recurrence r = 0, with
i, j = 0 to N - 1. hdc_normal_eq forms::

    A_ij = sat_48(rnd(sum over h of (P_re_i * P_re_j + P_im_i * P_im_j), 16))
    b_i  = sat_48(rnd(sum over h of (P_re_i * E_re   + P_im_i * E_im  ), 16))

The sums over h = 2 to ``ORDER`` are exact and are rounded once. The term
order t runs through the upper triangle of A row by row, (0,0), (0,1) to
(0,N-1), (1,1) to (N-1,N-1), and then b\ :sub:`0` to b\ :sub:`N-1`, for
T = N(N+1)/2 + N terms per phase (14 at ``ORDER`` = 5, 9 at ``ORDER`` = 4).

For every phase, term and harmonic the unit reads the first bin of the term
and then its second (P\ :sub:`j` for A, E for b), in term order. The bins
output is registered. The real parts are multiplied when the second word
arrives and the imaginary parts one cycle later, in one 32 x 32 multiplier
with a registered product. A 72-bit accumulator sums the 2 (``ORDER`` - 1)
products of a term exactly, and the term is rounded, saturated and written
to the terms memory. The bins memory is read in every cycle, so a run takes
16 (``ORDER`` - 1) T + 8 cycles, as measured and given in the table below.

=========  ====  ======
``ORDER``  T     Cycles
=========  ====  ======
3          5     168
4          9     440
5          14    904
6          20    1,608
=========  ====  ======

6.5 Solver and update
---------------------

hdc_solver solves A dc = -b for each phase in a small floating-point format
with truncation, which the reference model and the RTL share bit for bit. A
value is a sign, a 32-bit magnitude m and a 10-bit two's complement exponent
e, with the value (-1)\ :sup:`s` m 2\ :sup:`e`. A non-zero magnitude always
has bit 31 set, and zero is stored as all zeros. The operations are defined in
the table below.

==========  ====================================================================
Operation   Definition
==========  ====================================================================
Convert     48-bit term t: m is abs(t) shifted so that bit 31 holds the leading
            one (truncated), e = bitlength(abs(t)) - 32
Multiply    p = m\ :sub:`a` m\ :sub:`b` (64 bits). If p[63] is 1, m = p[63:32]
            and e = e\ :sub:`a` + e\ :sub:`b` + 32, otherwise m = p[62:31] and
            e = e\ :sub:`a` + e\ :sub:`b` + 31
Add         A zero operand gives the other operand unchanged. Otherwise the
            operands are ordered by (e, m). The smaller magnitude, extended by 3
            guard bits, is shifted right by the exponent difference (to zero
            beyond 35) and added or subtracted. The sum is normalized to 32
            bits by truncation, e = e\ :sub:`large` + bitlength(sum) - 35
Reciprocal  q = floor(2\ :sup:`63` / m) by restoring division in 33 steps. If
            q = 2\ :sup:`32`, m = 2\ :sup:`31` and e = -e - 62, otherwise
            m = q and e = -e - 63
To dc       dc = rnd(+-m, -(e + 17)) saturated to 24 bits, 0 when
            e + 17 < -33, saturated when e + 17 >= 0
==========  ====================================================================

A multiply-accumulate step acc = acc - P Q is normalized by truncation after
the multiply and after the add. The steps are done in the order below.

1. left-looking LDL\ :sup:`T`, with scratch v\ :sub:`k` =
   L\ :sub:`jk` D\ :sub:`k`, pivot D\ :sub:`j`, reciprocal R\ :sub:`j` =
   1 / D\ :sub:`j` and column L\ :sub:`ij` = (A\ :sub:`ji` - sum of
   L\ :sub:`ik` v\ :sub:`k`) R\ :sub:`j`,
2. forward substitution of -b,
3. back substitution, with R\ :sub:`i` folded into the first step of each
   row, giving y,
4. the residual r = -b - A y, from the original terms read again from the
   terms memory,
5. the same substitutions on r, giving z, and y = y + z.

Every sum runs over its index from low to high. That is k ascending in the
factorization and the forward substitution, k = i + 1 upward in the back
substitution and j ascending in the residual.

A pivot that is zero or negative ends the phase without an update, so its
coefficients are unchanged. The update of coefficient k of phase l is damped
and written into the staging bank::

    c_new = sat_18(c + rnd(dc, d))          d = MU_SHIFT latched at the snapshot

with dc in coefficient LSBs (2\ :sup:`-17`). The staging bank has no reset
and is written only by the snapshot copy and by the update.

The 32-bit magnitude was set by accuracy. Against a double-precision solve of
the same terms (tones of amplitude 0.9 and 0.5 with random distortion, 24
systems per case) the worst difference in dc is below 0.5 LSB at every
``ORDER``, which is the final rounding, and the model test allows 0.75 LSB. A
24-bit magnitude gave 3 to 5 LSB at ``ORDER`` = 6. The refinement sweep
changes dc by less than a quarter of an LSB on these systems.

The datapath has one 32 x 16 multiplier used for two cycles per product and a
three-stage adder (align, add, normalize). Operations pass a nine-stage
pipeline, F0 to F3 (term address, macro read, term magnitude, operand read
and term normalization), M1 and M2 (multiply) and A1 to A3 (align, add,
normalize and write). An operation enters F0 at the edge after the cycle in
which it issues, reads its register operands in F3 and writes its result at
the end of A3. A new operation issues every three cycles, which keeps an
accumulation chain in step. It does not issue while an older operation that
writes one of its sources is in F0 to M1, and an operation that reads the
accumulator does not issue while any older operation is there. A writer
issued in cycle 0 is in F0 to M1 in cycles 1 to 5, so a dependent operation
issues in cycle 6 at the earliest and reaches F3 in cycle 10, after the
write at the end of cycle 9.

The reciprocal uses the restoring divider, one quotient bit a cycle, after the
pipeline has drained. Release 1.1 had a 32 x 16 multiplier in each multiply
stage. Since issues are three cycles apart, the two stages never hold an
operation at once, and release 2.0 lets them share one multiplier, which took
the solver from 13,927 to 12,004 cells at synthesis with the same cycles. The
term normalizer and the sum normalizer are not shared, because operations in
F3 and A3 can meet in one cycle when their issues are five cycles apart. The
update takes five cycles per coefficient. The register file holds N(N+1)/2
values of L and D and N each of the reciprocals, the scratch vector and the
solution. The cycles from start to done for eight phases with positive pivots,
as measured in the unit testbench, are given in the table below.

=========  ======
``ORDER``  Cycles
=========  ======
3          1,632
4          2,736
5          4,200
6          6,000
=========  ======

6.6 Calibration reference cases
-------------------------------

The calibration run checks the first commit from the identity set exactly.
Because the capture may start at any of the 512 offsets of the periodic
stimulus, the reference model gives the committed set for every offset, and
the set read back must equal one of them bit for bit. This is done for
TONE_BIN = 37 with MU_SHIFT = 0 and for TONE_BIN = 259 and 111 with
MU_SHIFT = 2. The run then checks the result of ITER = 2 iterations with
MU_SHIFT = 0 from the identity set against a tolerance. The stimulus is a tone at bin 37 of the
lane sequence at 0.9 of full scale, with its own polynomial distortion in
every lane, quantized to 12 bits and repeated with a period of 512 cycles. The
expected set is the reference model's result with the capture starting at
offset 0 of the stimulus. Because the capture may start at any offset, the
tolerance is twice the largest change of any coefficient over the offsets
0, 16, ..., 496, plus 2 LSB. At ``ORDER`` = 6 the even coefficients c\ :sub:`4`
and c\ :sub:`6` move by up to about 120 LSB with the offset, along the
nearly parallel directions of x\ :sup:`2`, x\ :sup:`4` and x\ :sup:`6`, so
the tolerance there is wide.


7 Calibration sequence and cycle budget
=======================================

hdc_cal_ctrl runs one iteration after another while the synchronized CAL_RUN
is 1. An iteration starts from IDLE only when the synchronized writer busy and
done, both synchronized store acknowledges and the three flags are 0, and no
stop is requested. It runs the steps below.

1. SNAP: snapshot handshake (snap_req until the synchronized snap_ack, then
   snap_load, MU_SHIFT and TONE_BIN latched, snap_req dropped and the
   acknowledge awaited low).
2. CAPTURE: cap_req is raised and the synchronized cap_done is awaited.
3. CAPTURE_END: cap_req falls and the sequence continues at once.
4. MEASURE: the Goertzel bank runs all passes, the CORDIC included.
5. NORMAL: normal-equation terms.
6. SOLVE: solve and damped update into the staging bank.
7. COMMIT: commit handshake, then the next iteration or IDLE.

In the interface that the units share, start, abort and done are one-cycle
pulses and busy is a level. An abort returns the unit to idle with
its SRAM enables low, and no done, result or read of the aborted step is
delivered when the unit's gate opens again. Each unit's clock-gate enable comes from hdc_cal_ctrl
and covers the cycles of start and abort.

An iteration must take fewer than 18,000 calibration cycles. Cycles spent
paused (section 12) are not counted. The table below
gives the budget in calibration cycles. Measure, normal equations and solver
are the unit testbench counts of section 6. The other steps (snapshot 10,
capture 560, commit 10) are planned. The last column is the whole iteration
as the workload run measures it (iteration_cycles), at each ``ORDER`` (run 25).

=========  =======  ======  ======  =====  ======  ========
``ORDER``  Measure  Normal  Solver  Other  Total   Measured
=========  =======  ======  ======  =====  ======  ========
3            6,229     168   1,632    580   8,609     8,492
4            6,238     440   2,736    580   9,994     9,880
5            6,255     904   4,200    580  11,939    11,822
6            7,816   1,608   6,000    580  16,004    15,888
=========  =======  ======  ======  =====  ======  ========

The capture takes 512 sample cycles, about 410 calibration cycles, so the
planned 560 leaves 114 to 117 cycles of margin in the measured iterations,
114 at the delivered ``ORDER`` = 4.


8 Memories
==========

Nine SRAM macros of the PDK are used, all read on the calibration clock, as
listed in the table below.

=================  ===============================  =====  ================  ================  ===============
Role               Macro                            Count  Size (um)         Port A            Port B
=================  ===============================  =====  ================  ================  ===============
Capture            RM_IHPSG13_2P_512x32_c2_bm_bist  7      685.49 x 219.77   write, smp_clk    read, cal_clk
Bins               RM_IHPSG13_1P_512x64_c2_bm_bist  1      784.48 x 191.34   read and write,
                                                                             cal_clk
Normal-eq. terms   RM_IHPSG13_1P_256x48_c2_bm_bist  1      596.48 x 118.78   read and write,
                                                                             cal_clk
=================  ===============================  =====  ================  ================  ===============

The macros' read access at the slow corner is up to 6.9 ns, so every read data
bus is registered beside the macro and no macro is read on the 8 ns sample
clock. Their input hold times are about 1.0 ns at the slow corner and 0.4 ns
at the fast corner. Hold repair therefore puts delay cells on every macro
input that needs them, on both ports. This includes B_ADDR, B_MEN and B_REN of
the capture macros, which the reader drives from the gated clock that also
drives B_CLK. The flow gathers these cells into the channel of their macro
(section 13.3). BIST inputs are tied inactive and A_DLY and B_DLY are tied
to 1. In shift mode the wrappers hold every macro enable low.

The memory words are laid out as follows.

* Capture word w (0 to 511) is 224 bits, {lane 7, ..., lane 0}, with lane l =
  {cor_l[15:0], raw_l[11:0]} at bits [28 l +: 28]. Macro i (0 to 6,
  u_capture_mem_i) holds bits [32 i +: 32] of every word at address w.
* Bins word = {im[31:0], re[31:0]} at address l 64 + (h - 2) 8 + r.
* Terms word = the 48-bit term at address l 32 + t.

hdc_normal_eq contains both single-port macros. It offers the bins write port
to the Goertzel bank and a terms read port with latency 2 to the solver. Bin
writes and term reads never overlap its own accumulation, by the sequence of
section 7.

8.1 Port enables
----------------

Each wrapper drives a port from one enable and one write select. MEN is the
enable, WEN is MEN with the write select and REN is MEN without it. Capture
port A has WEN equal to MEN and REN tied to 0, and capture port B has REN
equal to MEN and WEN tied to 0. A port is enabled only in the steps of
section 7 given in the table below.

===============  ==========  ==========
Port             Write       Read
===============  ==========  ==========
Capture, port A  CAPTURE     never
Capture, port B  never       MEASURE
Bins             MEASURE     NORMAL
Terms            NORMAL      SOLVE
===============  ==========  ==========

An enable that is 1 when abort is pulsed to the units stays 1 in that cycle
and is cleared at the edge that ends it. The capture writer stops only when
it sees the synchronized cap_req fall, so after an abort or a calibration
reset in CAPTURE port A can still write at up to three smp_clk edges (four
when the fall meets the setup window of an edge). In every other cycle the
enables of a port are 0, and while scan_mode is 1 the wrappers hold them at
0.

While cal_stop_ack is 1, MEN, WEN and REN of every port of every macro are 0.

8.2 Port clocks
---------------

Every macro port samples its inputs at the rising edge of its clock pin. Each
clock pin is driven from the root of one domain, as given in the table below,
and rises only at a rising edge of that root. No macro clock is inverted or
taken from a falling edge. While scan_mode is 1 every root is scan_clk, so
every macro clock pin then rises only with scan_clk.

===============  =======  ==================================  ==========
Port             Pin      Driven by                           Root clock
===============  =======  ==================================  ==========
Capture, port A  A_CLK    smp_clk_root, not gated             smp_clk
Capture, port B  B_CLK    u_capture_rd_gate on cal_clk_root   cal_clk
Bins             A_CLK    u_normal_gate on cal_clk_root       cal_clk
Terms            A_CLK    u_normal_gate on cal_clk_root       cal_clk
===============  =======  ==================================  ==========

The macro clock pins have no gates of their own. The nine macros took
0.61 mW together in the workload run of release 3.0, clock pins included
(Taimen-HDC run records, run 36), which bounds what such gates could save
beside the tree branches to the pins. The read registers of each capture
macro are clocked through that macro's own word gate
(u_capture_rd.g_macro[i].u_word_gate), which opens in the cycle after a
read, and they are placed level with their B_DOUT pins (section 13.3).


9 Clocks
========

9.1 Clock ports
---------------

The block has four clock ports, listed in the table below. The SDC clock
names are the port names.

========  =======  =========  ====  ====================================================
Clock     Period   Frequency  Edge  Relation
========  =======  =========  ====  ====================================================
smp_clk   8.0 ns   125 MHz    S     asynchronous to all others, stops without notice
cal_clk   10.0 ns  100 MHz    W     asynchronous to smp_clk, stopped by request and
                                    acknowledge (section 12)
reg_clk   20.0 ns  50 MHz     W     cal_clk root divided by 2 outside the block, rising
                                    edges aligned with cal_clk, never stopped
scan_clk  40.0 ns  25 MHz     W     shift mode only
========  =======  =========  ====  ====================================================

Every domain has a root, selected by an hdc_clock_mux between its functional
clock and scan_clk under scan_mode (smp_clk_root, cal_clk_root,
reg_clk_root). Every clock gate is driven from its domain root, so no gate
is behind another, and its test enable is scan_en (section 9.4).

Each root mux is placed beside the pin of its functional clock, smp_clk on
the south edge and cal_clk and reg_clk on the west edge, and each tree is
built from its mux. scan_clk enters beside cal_clk and drives the cal root
mux directly, because the cal tree is the longest. A buffer at the scan_clk
pin drives two repeated branches, north along the west edge to the reg root
mux and south and then east to the smp root mux. The feed is fixed in place
and kept out of data repair. On the routed layout each branch gets delay
cells at its mux until its latest sink lies within 0.08 ns of the latest
sink of any domain, so that scan_clk meets the same limits as the
functional clocks.

Up to release 3.0 the reg tree started with one sg13g2_dlygate4sd2_1 at
its root, to bring it closer to the cal tree. Since release 4.0, 864 of its
1,010 registers lie behind the shadow and store gates, and with that cell
the reg tree ended after the cal tree and took the scan_clk feed, which is
balanced to the latest tree, to 2.81 ns against the 2.7 ns limit (run 40).
The reg tree therefore has no delay cell. On the routed layout of run 52
the cal sinks are reached at 2.017 to 2.308 ns at the slow corner and the
reg sinks at 1.596 to 1.668 ns, so the reg tree is 0.35 to 0.71 ns early,
as it was at releases 3.0 (0.32 to 0.61 ns) and 4.0 (0.48 to 0.86 ns). The
paths between cal_clk and reg_clk are timed as synchronous with propagated
clocks at every corner in both modes, and hold repair covers the early reg
tree. In release 5.0 hold repair put 667 delay cells and buffers between the
staging multiplexers and their D pins for the paths from the store. They
also lay on the solver's update paths into the staging bank, which were the
worst cal_clk setup paths at +0.410 ns (Taimen-HDC run records, run 52).
Since release 6.0 the tree stage first measures every store-to-staging path
at the four scenes, puts a delay cell on the store's own input to the
multiplexer wherever one is short of hold, and closes the nets from the
multiplexer to D to later repairs. In run 71 of release 8.0 that took 468
cells, against 416 in run 67 of release 7.0, and the worst update path into
staging has +1.008 ns at sign-off (run 72), against +0.748 ns (run 68). The
reg tree of run 71 ends at 1.461 to 1.533 ns, before the cal tree's 1.740
to 2.099 ns, which is why the store's branch needs more delay than the 55
cells of release 6.0.

The clock trees must meet an insertion delay of at most 2.7 ns and a skew of
at most 0.5 ns on smp_clk and 0.7 ns on the others, macro clock pins
included. The setup uncertainty is 3% of each period and the hold uncertainty
50 ps. The cal_clk trunk crosses the whole die from the middle of the west
edge and is planned on Metal5 with a wide rule, because its insertion delay is
estimated at 2.3 to 2.8 ns against the 2.7 ns limit.

On the routed layout of release 8.0 (run 71) the trees measure at the slow
corner as given in the table below (``make check-clock-tree`` in run 73,
which rebuilt that layout), beside those of release 7.0 (run 67). The spare
flip-flops of section 13.6 are no sinks, since their clock pins are tied
low. The sign-off slack check times the enable of every clock gate at every
corner in both modes. On run 72 the worst enable setup is +3.218 ns (slow,
the bank 1 gate of lane 2) and the worst enable hold +0.439 ns (fast, the
bin gate of Goertzel engine 3), against +3.334 ns (the bank 1 gate of lane
1) and +0.444 ns (the bin gate of Goertzel engine 5) on run 68.

========  ================  =========  ================  ===========
Clock     Insertion (ns)    Skew (ns)  Insertion (ns),   Skew (ns),
                                       release 7.0       release 7.0
========  ================  =========  ================  ===========
smp_clk   1.541             0.329      1.707             0.318
cal_clk   2.099             0.359      2.333             0.287
reg_clk   1.533             0.073      1.821             0.081
scan_clk  2.419             0.386      2.572             0.324
========  ================  =========  ================  ===========

9.2 Clock-domain crossings
--------------------------

Paths between cal_clk and reg_clk are timed as synchronous. Either of these
domains can still be reset alone, so every control signal between them passes
a receiving synchronizer before logic reads it, and the data it qualifies
comes from registers without reset or held by the handshake. Every crossing of
the design is listed in the table below.

======================  ===========  ==================================================
Signal                  Direction    Handling
======================  ===========  ==================================================
load_req                reg to smp   hdc_sync_bit in the evaluator
load_ack, need_load     smp to reg   hdc_sync_bit in the store
store bus               reg to smp   data, held from load_req rise to load_ack fall
snap_req, commit_req    cal to reg   hdc_sync_bit in the store
snap_ack, commit_ack    reg to cal   hdc_sync_bit in calibration control
store bus               reg to cal   data, held while snap_ack is 1, timed synchronous
staging bus             cal to reg   data, held while commit_req is 1, timed synchronous
cap_req                 cal to smp   hdc_sync_bit in the capture writer
cap_busy, cap_done      smp to cal   hdc_sync_bit without reset in calibration control
capture macros          smp to cal   separate ports, kept apart by cap_req and cap_done
CAL_RUN                 reg to cal   hdc_sync_bit in calibration control
MU_SHIFT, TONE_BIN      reg to cal   quasi-static, latched at the snapshot
cal_active              cal to reg   hdc_sync_bit in the register file
cal_abort_event         cal to reg   hdc_sync_bit, rising edge detected, level held 8 cycles
cal_stop_req            port to cal  hdc_sync_bit in calibration control
resets, smp_clk_valid   port to all  flags of section 10.2
======================  ===========  ==================================================

MU_SHIFT and TONE_BIN are changed by software only while CAL_RUN is 0 and
calibration is idle (STATUS.CAL_ACTIVE = 0).

Every path between smp_clk and the other two clocks, in either direction, is
bounded by the functional constraints to 8.0 ns with clock latency ignored,
and has no hold check. This holds the store bus and every wire into a
synchronizer to one sample period, far inside the time for which the load
handshake keeps the bus still (section 4.2).

9.3 Modes
---------

Two modes are timed, func and shift. In shift (scan_mode = 1) every root takes
scan_clk, every reset and flag is held inactive, the SRAM wrappers hold their
enables low and scan_en opens the clock gates. The scan ports are in the RTL
with the chains open, and the flow stitches 16 chains, each within one clock
domain. scan_out is tied low in the RTL.

9.4 Clock gates
---------------

Every clock gate is an hdc_clock_gate, whose latch takes the enable while its
clock is low, so the registers behind it are clocked at the rising edge that
ends a cycle in which the enable was 1. The test enable of every gate is
scan_en, so in shift every gate is open whatever its enable.

Calibration control opens the five unit clock gates from its state, as given
in the table below.

=================  =======================================  ======================================
Gate               Clocks                                   Open in
=================  =======================================  ======================================
u_goertzel_gate    Goertzel bank                            MEASURE
u_cordic_gate      CORDIC                                   MEASURE
u_capture_rd_gate  capture reader, capture port B           MEASURE
u_normal_gate      normal equations, bins and terms macros  MEASURE, NORMAL, SOLVE
u_solver_gate      solver                                   SOLVE, and the cycle of snap_load
=================  =======================================  ======================================

Every unit gate is also open in the cycle in which abort is pulsed to the
units, so that each unit sees the abort. In every other cycle (IDLE, SNAP
outside the snap_load cycle, CAPTURE, COMMIT, the step boundaries and the
pause) all five gates are closed. The set of open unit gates therefore shows
the step.

Register groups that hold their value in most cycles have gates of their
own, listed in the table below for ``ORDER`` = 4, where N = ``ORDER`` - 1 and
W = ``ORDER``. A group gate in a calibration unit is driven from
cal_clk_root, not from its unit gate, and its enable is the unit gate's
enable ANDed with the group's load condition. It therefore opens only in a
cycle in which its unit gate is open, and it adds no gate stage to the tree.
A group gate is open in every cycle in which any register of its group
loads. Where the registers of a group load at different edges, each keeps
its own select below the gate, as given in the last column, so every
register takes the same value at the same edge as with a load enable. The
operand registers of a Goertzel engine (samples and powers) have no group
gate, because one of them loads in nearly every cycle of a pass.

The table gives each group gate, its enable and the selects kept below it.

=======================================  =====  ======  ===========  ==========================  ===========================
Gate (instance under the top)            Count  Domain  Bits each    Enable                      Selects kept below the gate
=======================================  =====  ======  ===========  ==========================  ===========================
u_evaluator.g_lane[l].u_lane.            16     smp     18 N (54)    copy of the store into      none
u_bank0_gate, u_bank1_gate                                           that bank (4.2)
u_capture_wr.g_macro[i].u_word_gate      7      smp     32           capture word load           none
u_capture_rd.g_macro[i].u_word_gate      7      cal     32           unit enable, read_pending   none
u_goertzel_bank.g_engine[e].             8      cal     54           unit enable, pass           none
u_coef_gate                                                          coefficient load
u_goertzel_bank.g_engine[e].u_engine.    8      cal     64 W (256)   unit enable, bin write or   none (every word moves)
u_bin_gate                                                           shift
u_normal_eq.u_datapath_gate              1      cal     408          unit enable, busy (first    operand pairing, product
                                                                     bins read to last term)     valid and first, sum last
u_normal_eq.u_term_gate                  1      cal     48           unit enable, a term read    none
                                                                     one cycle earlier
u_solver.u_regs_gate                     1      cal     43 x 15      unit enable, register-file  write address
                                                                     write
u_solver.u_staging_gate                  1      cal     8 N 18       unit enable, snap_load or   snap_load, or the
                                                        (432)        an update write             coefficient address
u_regs.u_shadow_gate                     1      reg     8 N 18       AXI write to the shadow     word address and byte
                                                        (432)        page                        strobes
u_coef_store.u_store_gate                1      reg     8 N 18       store change (software or   software or calibration
                                                        (432)        calibration set)            set
=======================================  =====  ======  ===========  ==========================  ===========================

The shadow and the store keep their asynchronous reset, which clears them
without a clock edge. The datapath of the normal equations is clocked only
while busy, so its registers hold their last values outside the NORMAL
step. No output or software-visible register reads them there.

While cal_stop_ack is 1 every calibration gate, unit and group, is closed.
The load conditions of the group gates are decoded from registers behind the
unit gate, which keep their value while it is closed. The abort clears the
read-pending flags of the capture and term read ports with the other
conditions, so every closing of the unit gate leaves each condition at 0, and
the unit enable keeps the gate closed from any start state.


10 Resets
=========

10.1 Domain resets
------------------

Every domain has its own active-low reset port, asserted asynchronously and
released by an hdc_reset_sync on the domain root, as listed in the table
below. Datapath pipeline registers have no reset. Every control register has
its domain's control reset.

=============  ======  ================================================  ==========================================
Control reset  Domain  Asserted by                                       Clears
=============  ======  ================================================  ==========================================
smp_ctl_rst_n  smp     smp_rst_n low, or smp_clk_valid low (run flag)    evaluator control, capture writer,
                                                                         cor_valid
cal_ctl_rst_n  cal     cal_rst_n low                                     every cal-domain register with reset
reg_ctl_rst_n  reg     reg_rst_n low                                     every reg-domain register with reset
=============  ======  ================================================  ==========================================

The sample control reset doubles as the run flag. A synchronizer clocked by
smp_clk cannot see a clock stop, because smp_clk_valid may fall and rise
inside the gap, so smp_clk_valid low clears the sample domain through the
reset-synchronizer cell instead. Release must reach every reset flip-flop of
its domain within one cycle. On the routed layout of release 5.0 it takes at
most 3.061 ns of the 8 ns sample period, 6.359 ns of the 10 ns calibration
period and 7.170 ns of the 20 ns register period at the slow corner
(run 52), against 4.163, 6.902 and 8.793 ns in release 4.0 (run 43). The
sample reset synchronizer is placed at the clock entry in the middle of the
south edge, the centre of the evaluator, with its test-mode
gate beside it. The calibration reset synchronizer and its test-mode gate
are fixed at the centre of their 346 reset pins. Both nets are buffered by
electrical repair from there, after the buffer chains that timing-driven
placement puts on them are taken out (run 40). With the chain, the last cal
reset pin was reached at 8.866 ns (run 36).

10.2 Cross-domain flags
-----------------------

No domain reads another domain's raw reset. Each event is seen through a flag:
an hdc_reset_sync in the observing domain whose asynchronous input is the raw
source, followed by an hdc_sync_bit (reset input tied off, reset value 1) in
the same domain. Logic reads only the synchronized output, which is 1 while
the event is seen. The flags are listed in the table below.

==================  =========  =============  =============================================
Flag                Observer   Source         Meaning when 1
==================  =========  =============  =============================================
cal_smp_stop_seen   cal        smp_clk_valid  the sample clock stopped since the flag cleared
cal_smp_reset_seen  cal        smp_rst_n      a sample reset happened
cal_reg_reset_seen  cal        reg_rst_n      a register reset happened
smp_reg_reset_seen  smp        reg_rst_n      a register reset happened
==================  =========  =============  =============================================

A flag stays 1 for at least two cycles of the observing clock after its source
releases, however short the source pulse. If the observing clock was stopped
the event is held by the reset-synchronizer cell and shows when the clock
restarts. In shift mode every flag is held inactive.

10.3 Minimum reset length
-------------------------

A reset must be held for two cycles of its own domain clock, with that clock
running, as given in the table below. This covers the domain's own
synchronizers, and the flags in the other domains hold the event however
short it is. A calibration reset while cal_clk is stopped therefore needs
the clock restarted first. All
three resets are asserted together at power-up, each for at least its minimum
length.

=========  ==============  =======
Reset      Clock running   Minimum
=========  ==============  =======
smp_rst_n  smp_clk         16 ns
cal_rst_n  cal_clk         20 ns
reg_rst_n  reg_clk         40 ns
=========  ==============  =======

smp_clk_valid has no minimum low time. It is low for the whole time that
smp_clk is not valid.

10.4 Sample reset alone
-----------------------

A sample reset (or smp_clk_valid low) clears the evaluator control, the
capture writer and cor_valid at once. bank_sel returns to 0 and need_load to
1, and the banks keep their contents. In the register domain nothing changes
apart from the load that follows. After release the evaluator asks for a
load, the store loads the committed set again (section 4.3) and cor_valid
rises when that set reaches the output.

Calibration sees the capture writer go idle and the flag cal_smp_reset_seen
(or cal_smp_stop_seen). A sample reset aborts the iteration only in SNAP or
CAPTURE, before the capture was taken, because a completed capture is still
valid. A sample-clock stop aborts it in any step (section 11).

10.5 Calibration reset alone
----------------------------

A calibration reset returns every calibration unit to idle with its SRAM
enables low and ends the iteration without a commit. cap_req, snap_req,
commit_req and cal_stop_ack fall at once. The staging bank keeps its contents
and is not committed unless the store has already taken the synchronized
commit_req, in which case the full set is committed. The capture writer sees
cap_req fall and returns to IDLE. The evaluator keeps running on its active
bank, and the register interface is not affected, apart from STATUS.CAL_ACTIVE
falling.

After release a new iteration starts when the synchronized CAL_RUN is 1, the
synchronized cap_busy is 0 and every flag is 0. A calibration reset never
raises CAL_ABORT, because the abort report is a level that the reset can only
lower.

10.6 Register reset alone
-------------------------

A register reset holds every AXI ready and valid at 0, returns every register
to its reset value (CAL_RUN 0, shadow set 0, interrupts cleared and disabled,
ITER_COUNT 0), clears the store to the identity set and sets sw_dirty. After
release the store loads the identity set into the evaluator by itself.

The evaluator sees smp_reg_reset_seen. It drops a load in progress without a
flip and starts none while the flag is 1. It keeps its active bank meanwhile,
and cor_valid stays 1. When the identity load completes, the output equals the
input scaled to 16 bits.

Calibration sees cal_reg_reset_seen and aborts the iteration in any step, so
nothing computed against the replaced set is committed. A commit that still
reaches the store after the release is dropped because sw_dirty is 1. With
CAL_RUN at 0, calibration stays idle until software starts it again.


11 Aborts
=========

An abort returns calibration control to IDLE without a commit. It drops every
request, pulses abort to the units and raises cal_abort_event for eight
cycles, which the register file reports as IRQ_STATUS.CAL_ABORT. The events that abort are
given in the table below for each step of the iteration.

==================  ===================  ===========================  =========
Event (flag)        SNAP, CAPTURE        MEASURE, NORMAL, SOLVE       COMMIT
==================  ===================  ===========================  =========
cal_smp_stop_seen   abort                abort                        abort
cal_smp_reset_seen  abort                continue                     continue
cal_reg_reset_seen  abort                abort                        abort
cal_rst_n           reset                reset                        reset
==================  ===================  ===========================  =========

cal_smp_reset_seen aborts in CAPTURE only before cap_done is taken. An abort
in the COMMIT step drops commit_req, but the store may already have taken the
synchronized request. The set is then committed in full, ITER_DONE is raised,
and CAL_ABORT is raised as well.

The register file raises CAL_ABORT on the rising edge of its synchronized
copy of cal_abort_event. That synchronizer and register have no reset. A
register reset does not raise CAL_ABORT by itself. The abort that it causes
in calibration is reported only if the report is still high after the
release, which depends on the reset length, so software must not rely on it.
A calibration reset is covered in section 10.5.

After an abort or a calibration reset, a new iteration starts only when the
synchronized cap_busy is 0 and all flags are 0. A writer still in ARM or WRITE
aborts as soon as it sees cap_req fall, and its busy falls. If the sample
clock is stopped, the cleared run flag has already cleared the writer
asynchronously, so busy is low and calibration can go on to IDLE or pause.


12 Calibration clock stop
=========================

The power manager stops cal_clk between runs by a request and acknowledge.
cal_stop_req and cal_stop_ack are asynchronous levels.

1. The power manager raises cal_stop_req.
2. Calibration control honours the synchronized request only at a step
   boundary, in IDLE or between two steps, and only when no unit is busy,
   cap_req is 0 and the synchronized cap_busy and cap_done are 0. Every SRAM
   enable is then low, and cal_stop_ack rises (registered).
3. The power manager may stop cal_clk while cal_stop_ack is 1. Nothing
   advances while the block is paused.
4. The power manager restarts cal_clk and then lowers cal_stop_req.
5. When the synchronized request falls, cal_stop_ack falls, and the
   iteration either aborts (section 11) or resumes with the next step.

A commit, snapshot or capture in progress therefore completes before the
acknowledge. After CAPTURE_END the boundary waits until the synchronized
cap_done has fallen, and a request is honoured there. The worst-case time
from request to acknowledge is therefore MEASURE, about 6,240 calibration
cycles at the delivered ``ORDER`` = 4 and 7,820 at ``ORDER`` = 6.

A flag of section 10.2 can rise and clear again within a pause, because
with cal_clk stopped it shows only for two cycles after the restart. An
event that would abort the iteration at the paused boundary (section 11: a
sample-clock stop or a register reset at any boundary, and a sample reset at
the boundary before CAPTURE) is therefore held in the register pause_abort
while the block is paused. pause_abort is read in the state after the pause,
and the iteration aborts at the cal_clk edge after cal_stop_ack falls.
pause_abort is cleared outside the pause. A pause in IDLE holds nothing,
because no iteration is running.

A calibration reset clears cal_stop_ack. It needs cal_clk running (section
10.3). If cal_stop_req is still 1 after the release, the acknowledge rises
again at IDLE at the third cal_clk edge after the release (the fifth after
cal_rst_n rises), or later while the synchronized writer busy or done is 1.

The request passes one hdc_sync_bit. In IDLE with the writer idle,
cal_stop_ack therefore rises at the third cal_clk edge after cal_stop_req
rises, and it always falls at the third edge after cal_stop_req falls (the
fourth when the change meets the setup window of an edge). It can still rise
at the first or second edge after cal_stop_req falls, and it then falls at
the third.


13 Floorplan
============

13.1 Outline
------------

The outline is 2,823.84 um x 1,776.60 um (1.59:1). It is derived from the
measured content at a starting utilization of 62%, with the core margins of
10.08 um and 11.34 um, which are whole sites and rows. The content is the
synthesized netlist with its scan flip-flops, before placement repair (the
scan stage), and the nine SRAMs. It was measured with ``make
check-utilization`` on the scan stage of release 4.0 (commit ``27b3bdf``,
110,875 cells at synthesis), whose RTL release 5.0 keeps, as given in the
table below.

=================================  =====================  ==============
Item                               Area (um\ :sup:`2`)    Count
=================================  =====================  ==============
Standard cells                     1,770,270.2            110,856
Macros                             1,275,503.3            9
Content                            3,045,773.5
Core at 62% utilization            4,912,538
=================================  =====================  ==============

At 1.6:1 the 62% core is 2,803.58 um x 1,752.24 um. It is rounded up to
5,841 sites of 0.48 um and 464 rows of 3.78 um, which is 2,803.68 um x
1,753.92 um (4,917,430 um\ :sup:`2`). With the core margins the die is
2,823.84 um x 1,776.60 um (5,016,834.1 um\ :sup:`2`), 13,166 um\ :sup:`2`
under the die-area goal of 5,030,000 um\ :sup:`2` that the sign-off
configuration carries. The starting utilization is 61.94%. The die edges fall
on the 0.48 um and 0.42 um routing tracks (5,883 and 4,230 tracks).

Releases 3.0 and 4.0 used 2,857.44 um x 1,799.28 um (5,141,334.6
um\ :sup:`2`), derived in the same way for the 119,484 cells of the first
netlist at ``ORDER`` = 4. The clock gates of release 4.0 took the
load-enable multiplexers of the gated groups out of the netlist, so its
starting utilization fell to 60.42%, under the 62% +/- 1 point of the
floorplan target. The die of release 5.0 is 2.4% smaller. Release 2.0, at
``ORDER`` = 3, was laid out on 2,618.88 um x 1,648.08 um (4,316,124
um\ :sup:`2`).

The spare cells of section 13.6 are added after the scan stage and are not
counted in the starting utilization, which stays defined as above. In
release 8.0 the scan stage starts at 61.94%, and with the spare cells'
24,706.7 um\ :sup:`2` the layout starts at 62.44%. Placement repair, the
clock trees, hold repair and the ECO raise the cell area, spares included,
to 63.82% of the core when placed and 65.22% when routed, as measured by
``make check-utilization`` in run 73 on its rebuild of the layout of run 71
(Taimen-HDC run records, runs 71 and 73). Release 7.0 started at 61.93% and
62.43% and gave 63.83% and 65.36% (run 67).

13.2 Bands
----------

The die is divided into three bands that follow the data flow from the south
pins upwards, as given in the table below.

=======  =================  ========================================================
Band     y (um)             Contents
=======  =================  ========================================================
South    0 to 300           Evaluator, lane l in the 352.98 um slice above its own
                            pins, sample reset synchronizer and clock entry at the
                            centre, the rest of the capture writer in the top two
                            rows (section 13.3)
Capture  340 to 1,030       Seven capture macros turned 90 degrees, channels between
                            them
North    1,070 to 1,776.60  Bins and terms macros on the north edge with pins facing
                            south (x from 905.76 and 1,854.72), Goertzel engines,
                            CORDIC, normal equations, solver, calibration control,
                            coefficient store, register file at the west end beside
                            the AXI pins
=======  =================  ========================================================

The band limits are derived as follows.

* The lane slice is 2,823.84 / 8 = 352.98 um.
* The capture band holds the turned macros, 685.49 um tall, in 690 um
  (340 to 1,030). The 40 um gaps below and above it (300 to 340 and 1,030 to
  1,070) are the macro halos.
* The rows outside the capture band and its halos are 1,753.92 - 690 - 80 =
  983.92 um tall. They hold the logic of the south and north bands and the
  bins and terms macros with their 40 um halos on three sides,
  307,400 um\ :sup:`2`. The logic of each band, from the scan stage of
  section 13.1, is given in the table below.
* Shared so that both bands are equally full, these rows are
  (565,882.4 + 1,174,025.5) / (2,803.68 x 983.92 - 307,400) = 71.0% full.
  The south band then needs 284.3 um of rows. Its top is set at 300 um, which
  leaves 76 rows (287.28 um) at 70.3%. The north band is the rest, rows from
  1,069.74 um to 1,765.26 um (695.52 um) at 71.5% with the macros.
* The bins and terms macros keep their release 2.0 positions scaled with the
  die width, from x = 840 and 1,720 um to 905.76 and 1,854.72 um.

================  ===========================================  =====================
Band              Units                                        Area (um\ :sup:`2`)
================  ===========================================  =====================
South             Evaluator, clock and reset, top-level cells  565,882.4
Capture channels  Capture writer and reader                    30,362.1
North             Every other unit, unit clock gates           1,174,025.5
================  ===========================================  =====================

In the placed layout of run 52 the bands are 71.9% (south),
9.8% (capture) and 74.0% (north) full. With the spare cells of section
13.6 they are 72.7%, 9.7% and 75.1% in run 71 of release 8.0, against
73.0%, 9.9% and 75.0% in run 65 of release 7.0. Placement repair
adds more in the north band, whose Goertzel loops are sized and buffered for
setup, than in the south. Two rows more for the north band were tried in run
49 and gave a longer cal tree and less cal_clk setup, so the split above is
kept (Taimen-HDC design review, finding K1).

The placer does not keep the units in their bands by itself. In the first
layout at ``ORDER`` = 4 (run 34) it put 4,960 cells of the register file,
the coefficient store and the solver in the south band, and 5,865 evaluator
cells of lanes 5 and 6 in the north band, and global routing overflowed below
channel 3_4. The first global placement therefore runs with two placement
fences over the whole core width. The south fence covers the rows below the
capture writer's rows and holds the evaluator, the clock and reset cells and
the top-level cells (38,811 cells). The north fence covers the north band and
holds the register file, coefficient store, solver, Goertzel bank, normal
equations, CORDIC, calibration control, the capture reader's cells outside
the channels and the unit clock gates (71,255 cells). Every movable cell is
in a fence or in a channel or writer region. The placer closes a fence to
every cell outside it, whatever its type, and the buffers that timing-driven
placement inserts belong to none, so this placement is not timing-driven.
The fences are then removed, so that the buffers of repair, the trees and the
ECO can go into either band, and timing-driven placement goes on from the
fenced placement. In the placed layout of run 52 every evaluator cell
lies in the rows of the south band and every cell of the north units but
one in the rows of the north band. That one, a gate of calibration control
that combines two flag synchronizers of the clock and reset unit, lies in
the south band beside them.
Releases 3.0 and 4.0 moved the cells into their bands after a timing-driven
first placement instead (6,376 cells south and 5,139 north in run 35).

Each lane is held to its pins by only 28 nets, and the placer put whole
lanes in one another's slices, differently with each seed. After the first
placement every lane is therefore moved sideways by the distance from its
median cell to the middle of its slice, and placement goes on from there. In
run 52 the lanes moved by 1 to 29 um. The sample reset synchronizer
is fixed one row above the smp root mux. Left free, it followed its flag
inputs into the north band, away from most of its reset pins.

The constant nets into the macros keep their tie cells through timing-driven
placement. In run 48 that placement split the shared tie net of the terms
macro's BIST inputs with inverters, which repair no longer took for a tie,
and one inverter drove 762 um of wire to three pins, with 1.08 ns of slew at
sign-off against the macro's limit of 0.595 ns.

Between the two logic bands every wire climbs through a channel or an edge
corridor. The rows at the channel mouths and in the corridors carry no cells,
except a strip 20 um wide along the west edge of the core, which is kept for
the clock root muxes, the scan clock feed and the buffers of the west pins.
A soft blockage keeps logic out of that strip during global placement. Left
open, it took about 600 cells of lane 0 in one file, whose wires overflowed
Metal2 along the edge.

13.3 Capture macros and channels
--------------------------------

The macros have all their signal pins on one long edge. Turned by 90 degrees
they are 219.77 um wide, with the pin edge running the whole 685.49 um height
and facing a channel. Macro i holds bits [32 i +: 32] of the capture word,
that is part of lanes i and i + 1, and is placed above them. Its centre is
at the middle of those bits counted over the die width, 2,823.84 (32 i + 16)
/ 224 um, which gives a pitch of 403.41 um, moved by the offset given in the
table below to widen channel 3_4 (section 13.3.1). All macros are at
y = 341.96 um, 0.08 um above a 0.42 um routing track, as at y = 347 um in
release 4.0. At y = 342 um two pins of macro 0, 0.51 um apart, left a
Metal2 spacing fault that detailed routing did not clear (run 47). With
their halos the macros leave 51.68 um at the west edge of the die and
41.67 um at the east edge.

=====  ========  ===========  ===========  =============
Macro  x (um)    Offset (um)  Orientation  Pins face
=====  ========  ===========  ===========  =============
0      91.68     0            R90          channel 0_1
1      485.28    -10          R90          channel 1_2
2      878.40    -20          R90          channel 2_3
3      1,272.00  -30          R90          channel 3_4
4      1,735.68  +30          R270         channel 3_4
5      2,128.80  +20          R270         channel 4_5
6      2,522.40  +10          R270         channel 5_6
=====  ========  ===========  ===========  =============

Each channel outside the halos holds only the capture write registers, the
read registers, their two word gates and the hold delay cells of its macro.
Each read register is placed level with its own B_DOUT pin, on the channel
edge nearest the macro, because the macro's read access takes up to 7.0 ns
of the 10 ns cal_clk period. At the scan stage these are 164 to 166 cells
of about 4,860 um\ :sup:`2` in a channel 93.35 to 93.83 um wide (about
64,500 um\ :sup:`2`), and 330 cells in channel 3_4, 163.91 um wide, which
serves macros 3 and 4. They are spread along the whole macro height, because
write and read pins alternate along the pin edge. The channel logic is held
in placement regions, and other logic is kept out of the channels.

The capture writer's enable multiplexers, write address and state, which are
not on a macro's pins, are held by a region in the top two rows of the south
band (y 291.06 to 298.62), so that its address and data climb the channels
from below. The region takes no repair buffers, which would draw other nets
along its rows.

13.3.1 Channel widths
~~~~~~~~~~~~~~~~~~~~~

The width is set by the wiring. With every macro centred over its bits, the
gap between two macros is 183.64 um. In the first layouts of release 2.0 the
capture writer was placed freely. It went to the north band and brought the
write buses down through the channel mouths, so that up to 315 global routes
crossed the top of a channel and 452 that of channel 3_4, where global
routing overflowed by 35 tracks on 29 gcell edges. With the writer in the
south band, channel 3_4, which holds twice the cells of the others, still
overflowed at its top by one track on 1 to 5 gcell edges, depending on the
placement.

Macros 1 to 3 therefore move west by 10, 20 and 30 um and macros 4 to 6
east by 30, 20 and 10 um, so that channel 3_4 gains 60 um and every other
channel gives up 10 um, as given in the table below. The routes are the
Metal2 and Metal4 route guides that cross the gcell edge just above the
capture band (y = 1,036.8 um in release 4.0 and 1,029.6 um in release 5.0)
in the gcell columns of each gap, counted by ``runs/channel_routes.py`` on
the layouts of runs 43 and 52.

=======  =========  ======  ===============  ===============  ===============
Channel  Gap (um)   Tracks  Release 4.0,     Run 52,          Run 52,
                    a       routing          placement        routing
                    layer
=======  =========  ======  ===============  ===============  ===============
0_1      173.83     362     150 of 558       101 of 435       119 of 543
1_2      173.35     361     193 of 556       176 of 433       207 of 542
2_3      173.83     362     234 of 558       174 of 435       185 of 543
3_4      243.91     508     261 of 777       173 of 610       191 of 762
4_5      173.35     361     179 of 556       79 of 433        105 of 542
5_6      173.83     362     157 of 558       88 of 435        117 of 543
=======  =========  ======  ===============  ===============  ===============

The capacity is that of Metal2 and Metal4 across the gap after the layer
adjustments, 0.65 and 0.15 held back at placement and 0.35 and 0.15 at
routing. The release 4.0 figures are counted over its own gaps, 4.8 um
wider. The busiest channel is at 40.6% at placement and 38.2% at routing
(1_2).

13.4 Pins
---------

The converter input, the corrected output, smp_clk, smp_clk_valid and
cor_valid are on the south edge on Metal2, 227 pins in the neighbouring
blocks' lane and bit order. The 28 pins of each lane are at 11.04 um pitch,
centred in the lane's 352.98 um slice, with 54.90 um between lane groups,
and the three sample clock pins sit at the centre of the edge (x 1,401.12 to
1,423.20 um), so the mean pitch is 12.44 um. Every other port, 149 in all,
is on the west edge on Metal3 at 4.2 um pitch, in the groups given in the
table below. The exact order is given in the Taimen-HDC interface document.

========================================================  ====  ====================
Group, north to south                                     Pins  y (um)
========================================================  ====  ====================
Register interface, from reg_clk                          109   1,732.50 to 1,278.90
cal_stop_req, cal_rst_n, cal_clk, scan_clk, cal_stop_ack  5     798.84 to 782.04
scan_mode, scan_en, scan_in, scan_out                     34    567.84 to 429.24
smp_rst_n                                                 1     239.82
========================================================  ====  ====================

The register group starts 44.10 um below the die top, beside the register
file at the west end of the north band.

13.5 Power grid and routing layers
----------------------------------

Signals route on Metal1 to Metal5. The block has one supply pair, VDD and
VSS, and its grid is built as given in the table below. The TopMetal2 straps
run the full die width and are the block's supply pins, with VDD and VSS
alternating every 37.8 um. The first strap of each direction is centred
22.14 um (TopMetal1) and 7.56 um (TopMetal2) from the core edge, so that the
74 vertical and 47 horizontal straps lie symmetrically in the core.

=========  ==============================================  ==========  ==========
Layer      Use                                             Width (um)  Pitch (um)
=========  ==============================================  ==========  ==========
Metal1     Rails along the rows                            0.44        row
TopMetal1  Vertical straps over the core, the first        2.2         75.6
           22.14 um from the core edge
TopMetal2  Horizontal straps to the die edge, the first    2.2         75.6
           7.56 um from the core edge
TopMetal1  Straps over the capture macros                  2.2         20.0
Metal5     Stripes across the bins and terms macros        2.2         20.0
=========  ==============================================  ==========  ==========

The turned capture macros carry their Metal4 supply pins horizontally, so
the close TopMetal1 straps over them cross every pin and take it up by
stacked vias. The upright bins and terms macros have vertical Metal4
pins, which the Metal5 stripes cross and join to the TopMetal1 straps.

The static IR-drop limit is 3% of the supply per rail, and it is shared
between the block and the chip. On the routed layout of release 5.0 the
sign-off IR check of run 53 gives 0.135% on VDD and 0.118% on
VSS, with the power of the workload run at the typical corner (71.94 mW)
and every TopMetal2 pin shape held at the supply. The share left for the
chip is given in the Taimen-HDC integration notes, section 3.3.

13.6 Spare cells
----------------

The layout carries clusters of unused cells, so that a fault found after
tape-out can be mended by a change to the metal and via layers alone. The
clusters are placed by the flow after the power grid and before placement
(``flow/spares.tcl``), and they are never counted as logic. The synthesized
netlist keeps its 110,925 cells (release 8.0, run 72).

The changes that such a fix most likely needs were derived from the units
that hold the control logic, as given in the table below.

======================================  ======  ==========================================
Likely fix                              Domain  Cells it needs
======================================  ======  ==========================================
Solver sequence and abort conditions    cal     a term added to a condition (NAND, NOR,
                                                AND-OR), an inverted sense, a state held
                                                one cycle longer (flip-flop)
Register file decode and read data      reg     a decode term, a read-multiplexer bit,
                                                a new status bit (flip-flop)
Capture and clock-stop handshakes       smp,    a qualifying term, one more synchronizer
                                        cal     stage (flip-flop of either domain)
Reset and clock-valid flags             all     a term with scan_mode or a flag, a
                                                stretched flag (flip-flop of each domain)
A lane's datapath bit                   smp     an inverted or swapped bit (XOR,
                                                multiplexer), a re-driven long net (buffer)
======================================  ======  ==========================================

Every cluster therefore holds the cells given in the table below. The
flip-flop is the kit's D flip-flop with reset and a Q output, one for each
of the three functional domains, so that the nearest cluster serves a fix
in any domain. Areas are the cell outlines of the kit's LEF.

==========  ================  =====  =====================
Cell name   Master            Count  Area (um\ :sup:`2`)
==========  ================  =====  =====================
nand_0, 1   sg13g2_nand2_1    2      14.52
nor_0, 1    sg13g2_nor2_1     2      14.52
inv_0, 1    sg13g2_inv_1      2      10.89
andor       sg13g2_a21o_1     1      12.70
mux         sg13g2_mux2_1     1      18.14
xor         sg13g2_xor2_1     1      14.52
buf         sg13g2_buf_2      1      9.07
flop_smp,   sg13g2_dfrbpq_1   3      146.97
flop_cal,
flop_reg
tie_0 to 4  sg13g2_tielo      5      36.29
Cluster                       18     277.60
==========  ================  =====  =====================

The clusters stand on a grid whose cells are 176.49 um wide, two to each
lane slice, so that a fix in a lane's datapath finds its cells within that
lane's slice. The south band has two rows of grid cells, 144.33 um tall, and
the north band four, 173.81 um tall. A cluster stands at the centre of each
grid cell, so every point of a grid cell lies within (176.49 + 144.33) / 2 =
160.4 um in the south band and (176.49 + 173.81) / 2 = 175.2 um in the north
band of a cluster, counted as Manhattan distance. The grid stays clear of
the capture band and its halos, where the channels hold only the capture
logic. Every wire between the bands fans out of a channel mouth, so no
cluster stands over the gap between two capture macros within 100 um of
their halos. A cluster whose grid point falls there, or on a fixed cell, is
moved to the nearest free place within 90 um along the rows and 40 um
across them. The seven grid points of the top row that fall on the bins and
terms macros or their halos are dropped. The lowest clusters stand at
y = 79.38 um, above the input and output registers that lie within 50 um of
the south pins, and the westmost start at x = 66.72 um, east of the strip
kept for the clock roots and the west pins' buffers. In runs 61, 67 and 71 the
clusters in the rows next to the capture band moved 31.3 um away from it,
and the two beside the terms macro 55 um and 81 um along their row.

This gives 89 clusters, 1,602 cells and 24,706.7 um\ :sup:`2`, which is
1.40% of the standard-cell area at the scan stage (section 13.1). The moves
and the cells' own extent take the distances past the grid's figures. Those
of the final layout of run 71 are measured by ``flow/spare_list.py`` from
the placed cells (run 73) and given in the table below. On the layout of
run 67 of release 7.0 they were 178.6 um in the south band, 488.0 um in the
channels and 179.8 um in the north band. ``make handoff`` holds every
register in either band to 190 um of a cluster and every register in the
channels to 500 um, and fails beyond.

==========================  =====  ============================  =======
Registers                   Count  Furthest from a cluster (um)  Limit
==========================  =====  ============================  =======
South band                  3,569  183.8                         190
Capture channels            448    488.0                         500
North band                  9,466  181.2                         190
==========================  =====  ============================  =======

The channel registers lie up to 488 um from a cluster, at the middle of the
channel height, so a fix to the capture writer or reader uses a cluster at a
channel mouth and the wire through the channel.

The inputs of each cluster row are tied low, at most seven pins to a tie
cell, which is one under the kit's fanout limit of 8, so that a fix can tie
one more pin to it. A fix cuts the wire from a tie net to the pin that it uses and wires
the pin to its new net. The outputs are left open. The clock and reset pins
of the spare flip-flops are tied low as well, so that each flip-flop is held
in reset with Q at 0. It never switches, its output is known from reset in a
four-state simulation, and it adds no sink to a clock tree, so the trees and
the clock power are those of the logic alone. A spare behind a clock gate
held closed was not chosen, because it would have put 267 gates and their
flip-flops on the trees and added their clock pins' switching. A fix that
uses a spare flip-flop wires its clock pin to a leaf net of its domain's
tree near the cluster and its reset pin to the domain's reset net, which
adds one sink to that leaf.

The spare flip-flops are not on the scan chains. A chain is stitched by
location within one domain before the trees are built, and a tied-off clock
can not shift. A fix that puts a spare flip-flop into use leaves it outside
the chains, and its faults are then not tested by scan.

Every spare cell is named ``spare_r<row>c<column>_<cell>``. The rows are
numbered 0 to 5 from the south edge, 0 and 1 in the south band and 2 to 5 in
the north band, and the columns 00 to 15 from the west. The cell names are
those of the table above, so that an ECO script finds, for example, every
calibration flip-flop by ``spare_*_flop_cal`` and the cells of one cluster
by ``spare_r3c07_*``. The net of tie cell ``tie_<n>`` is
``spare_r<row>c<column>_low_<n>``, since a net named like a cell stops the
Verilog readers of the hand-off netlist. The spare cells and their tie nets
are marked do-not-touch, so that no repair splits a tie net or resizes a
spare. A metal-only change clears that mark on the cells and nets that it
uses before it rewires them, since the layout tool refuses to disconnect a
pin of a do-not-touch cell.
The spare list of the final layout, with name, master, domain and place, is
written by ``flow/spare_list.py`` and is part of the hand-off views.
