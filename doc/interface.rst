=====================
Taimen-HDC interface
=====================

1 Design
========

Taimen-HDC takes eight 12-bit converter samples every 125 MHz sample cycle
and returns eight 16-bit corrected samples, each lane through its own
polynomial. A calibration engine on its own clock updates the coefficients,
and software controls it through an AXI4-Lite register interface. The design
itself, its number formats and its reset behaviour are given in the
Taimen-HDC specification. This document gives what is seen at the ports and
registers. Figures that depend on ``ORDER`` are given by formula, with the
value at the delivered ``ORDER`` = 4 beside them.

Every output is driven from a flip-flop through one port buffer, every input
meets one port buffer, and no input reaches an output through logic alone.
scan_out is tied low in the RTL until the flow stitches the chains.


2 Ports
=======

The ports of ``taimen_hdc`` are listed in the table below. Edge is the die
edge of the pin (S south, W west).

=============  =====  =====  ========  =====  ====================================================
Port           Dir    Width  Clock     Edge   Description
=============  =====  =====  ========  =====  ====================================================
smp_clk        in     1                S      Sample clock, 125 MHz, may stop without notice
smp_clk_valid  in     1      async     S      Low while smp_clk is not valid
smp_rst_n      in     1      async     W      Sample-domain reset, active low
adc_data       in     96     smp_clk   S      Converter samples, lane l in bits 12l+11 to 12l
cor_data       out    128    smp_clk   S      Corrected samples, lane l in bits 16l+15 to 16l
cor_valid      out    1      smp_clk   S      cor_data holds corrected samples
cal_clk        in     1                W      Calibration clock, 100 MHz
cal_rst_n      in     1      async     W      Calibration-domain reset, active low
cal_stop_req   in     1      async     W      Request to stop cal_clk
cal_stop_ack   out    1      async     W      Calibration paused, cal_clk may stop
reg_clk        in     1                W      Register clock, 50 MHz, edges aligned with cal_clk
reg_rst_n      in     1      async     W      Register-domain reset, active low
s_axi_awaddr   in     12     reg_clk   W      Write address, bits 1:0 ignored
s_axi_awvalid  in     1      reg_clk   W
s_axi_awready  out    1      reg_clk   W
s_axi_wdata    in     32     reg_clk   W
s_axi_wstrb    in     4      reg_clk   W      Byte strobes
s_axi_wvalid   in     1      reg_clk   W
s_axi_wready   out    1      reg_clk   W
s_axi_bresp    out    2      reg_clk   W      Always OKAY (0)
s_axi_bvalid   out    1      reg_clk   W
s_axi_bready   in     1      reg_clk   W
s_axi_araddr   in     12     reg_clk   W      Read address, bits 1:0 ignored
s_axi_arvalid  in     1      reg_clk   W
s_axi_arready  out    1      reg_clk   W
s_axi_rdata    out    32     reg_clk   W
s_axi_rresp    out    2      reg_clk   W      Always OKAY (0)
s_axi_rvalid   out    1      reg_clk   W
s_axi_rready   in     1      reg_clk   W
reg_irq        out    1      reg_clk   W      Interrupt, level, active high
scan_clk       in     1                W      Scan shift clock, 25 MHz
scan_mode      in     1      static    W      1 in scan shift
scan_en        in     1      scan_clk  W      Scan enable
scan_in        in     16     scan_clk  W      Chain inputs, stitched by the flow
scan_out       out    16     scan_clk  W      Chain outputs, tied low in the RTL
=============  =====  =====  ========  =====  ====================================================

Samples and coefficients are two's complement. A lane sample x is
X / 2\ :sup:`11` and a corrected sample y is Y / 2\ :sup:`15`. The AXI4-Lite
interface has no AWPROT or ARPROT ports.

The lanes have a fixed latency. The corrected sample for the adc_data word
taken at sample edge E is on cor_data after edge E + 2 ``ORDER`` - 1
(E + 7 at ``ORDER`` = 4), so a testbench that drives adc_data at one edge
samples the result 2 ``ORDER`` sample cycles later, 8 at ``ORDER`` = 4. The
limit is 2 ``ORDER`` + 2 cycles. Release 3.0 changes the latency from the
6 cycles of release 2.0, which was built at ``ORDER`` = 3.


3 Pin order
===========

The south edge holds 227 pins in the neighbouring blocks' lane and bit
order. From west to east it runs as follows.

1. Lanes 0 to 3. Each lane l contributes adc_data[12 l] to adc_data[12 l +
   11] and then cor_data[16 l] to cor_data[16 l + 15], least significant bit
   first (28 pins per lane).
2. smp_clk, smp_clk_valid and cor_valid, in that order, at the middle of the
   edge.
3. Lanes 4 to 7, each as in step 1.

The 28 pins of lane l lie under that lane's slice of the evaluator, one
eighth of the south edge.
Every other port (149 pins) is on the west edge. The register interface
(reg_clk, reg_rst_n, s_axi_* and reg_irq) is in the northern part beside the
register file. At the middle of the edge cal_stop_req, cal_rst_n, cal_clk,
scan_clk and cal_stop_ack follow from north to south, and the other scan
ports and smp_rst_n take the southern part.


4 Timing budgets
================

Port budgets are measured from the mean clock arrival and are listed in the
table below. The internal budget is what remains of the period for the path
between the pin and the port register.

================  ==================================  ========  ===============  ========
Interface         Ports                               Clock     External delay   Internal
================  ==================================  ========  ===============  ========
Converter input   adc_data                            smp_clk   input 3.2 ns     4.8 ns
Corrected output  cor_data, cor_valid                 smp_clk   output 3.6 ns    4.4 ns
Register input    s_axi_* inputs                      reg_clk   input 9.0 ns     11.0 ns
Register output   s_axi_* outputs, reg_irq            reg_clk   output 10.0 ns   10.0 ns
Asynchronous      smp_rst_n, cal_rst_n, reg_rst_n,              none
                  smp_clk_valid, cal_stop_req,
                  cal_stop_ack
================  ==================================  ========  ===============  ========

The asynchronous ports are synchronized inside the block and carry written
timing exceptions. cal_stop_ack comes from a cal_clk register, and the
power manager must synchronize it. scan_mode is static, and scan_en, scan_in
and scan_out are timed in shift mode against scan_clk. In functional mode
scan_in is read by no flip-flop and scan_out follows the last flip-flop of
its chain, which may lie in any domain. Both must be held or left unsampled
by the chip in functional mode. Their paths are bounded to 8 ns there, with
no hold requirement.


5 Resets at the ports
=====================

Each reset port is asserted asynchronously and is released inside the block
by a synchronizer on its own clock. The minimum lengths and the effect of a
reset of one domain alone are given in the Taimen-HDC specification, section
10. At the ports a reset is seen as follows.

* While smp_rst_n or smp_clk_valid is low, cor_valid is 0 and adc_data is
  ignored. cor_valid rises when the committed set has been reloaded and
  reaches the output, at most 64 sample cycles after the release or restart.
* While cal_rst_n is low, cal_stop_ack is 0. The AXI interface is not
  affected.
* While reg_rst_n is low, every AXI ready and valid is 0 and reg_irq is 0, so
  no transfer is accepted. cor_valid stays 1. The evaluator keeps its set
  until the identity set has been loaded after the release, and then applies
  it.


6 Registers
===========

6.1 Register map
----------------

The register interface is an AXI4-Lite slave with byte addresses and 32-bit
words. Unmapped addresses read 0 and ignore writes, and every response is
OKAY. WSTRB applies per byte to writable fields. The map is given in the
table below.

=======================  ==================  ======  ==============================================
Offset                   Name                Access  Contents
=======================  ==================  ======  ==============================================
0x000                    ID                  RO      identification and ``ORDER``
0x004                    CTRL                RW      calibration run
0x008                    CAL_CFG             RW      damping shift and tone bin
0x00C                    STATUS              RO      calibration, commit and load state, iteration
                                                     count
0x010                    IRQ_STATUS          RW1C    interrupt events
0x014                    IRQ_ENABLE          RW      interrupt enables
0x018                    COMMIT              WO      software commit, reads 0
0x100 + 32 l + 4 (k-2)   COEF_SHADOW[l][k]   RW      software coefficient set
0x200 + 32 l + 4 (k-2)   COEF_ACTIVE[l][k]   RO      committed coefficient set
=======================  ==================  ======  ==============================================

l is the lane (0 to 7) and k the power (2 to ``ORDER``). The other offsets in
a lane's 32-byte slot are unmapped.

6.2 Fields
----------

The fields of every register are given in the table below. Bits not listed
read 0 and ignore writes.

==========  =====  ===============  ======  ===============================================
Register    Bits   Field            Reset   Description
==========  =====  ===============  ======  ===============================================
ID          31:16  IDENT            0x4844  fixed
ID          15:8   REVISION         0x01    fixed
ID          3:0    ORDER            ORDER   the parameter value (3 to 5), 4 in release 3.0
CTRL        0      CAL_RUN          0       calibration iterates while 1
CAL_CFG     3:0    MU_SHIFT         1       damping d, mu = 2\ :sup:`-d`
CAL_CFG     24:16  TONE_BIN         37      tone bin m of the 512-cycle capture, odd.
                                            Calibration reduces the harmonics when
                                            every bin h m mod 512 (h = 2 to ORDER)
                                            lies at least seven bins from DC
                                            (specification, section 6.1)
STATUS      0      CAL_ACTIVE       0       calibration is in an iteration (synchronized)
STATUS      1      COMMIT_PENDING   0       a software commit is not yet applied
STATUS      2      LOAD_BUSY                a load into the evaluator is in progress
STATUS      31:16  ITER_COUNT       0       accepted calibration commits, wraps
IRQ_STATUS  0      ITER_DONE        0       a calibration commit was accepted
IRQ_STATUS  1      CAL_ABORT        0       an iteration was aborted
IRQ_STATUS  2      BIN_ERR          0       an even TONE_BIN was written
IRQ_STATUS  3      CAL_DROP         0       a calibration commit was dropped
IRQ_ENABLE  3:0    enables          0       one per IRQ_STATUS bit, same positions
COMMIT      0      COMMIT                   write 1 to commit the shadow set
COEF_*      17:0   coefficient      0       C / 2\ :sup:`17`, reads sign-extended to 32 bits
==========  =====  ===============  ======  ===============================================

The byte strobes select the fields as given in the table below. A field
spread over several bytes takes each byte from its own strobe and keeps the
old value of the others.

==========================  =======================================
Field                       Strobes
==========================  =======================================
CTRL.CAL_RUN                WSTRB[0]
CAL_CFG.MU_SHIFT            WSTRB[0]
CAL_CFG.TONE_BIN            bits 16 to 23 WSTRB[2], bit 24 WSTRB[3]
IRQ_STATUS, IRQ_ENABLE      WSTRB[0]
COMMIT                      WSTRB[0]
COEF_SHADOW                 WSTRB[0], WSTRB[1], WSTRB[2]
==========================  =======================================

A write to CAL_CFG with WSTRB[2] or WSTRB[3] set forms the new TONE_BIN from
the strobed bytes and the old value. If that value is even, TONE_BIN keeps its
old value and BIN_ERR is set, and MU_SHIFT is still written under WSTRB[0].
A write with only WSTRB[3] therefore keeps the odd low byte and is accepted.
MU_SHIFT and TONE_BIN must be changed only while CAL_RUN is 0 and
STATUS.CAL_ACTIVE is 0, because calibration latches them at its snapshot.

A COMMIT write with bit 0 = 1 and WSTRB[0] = 1 starts a software commit, and
COMMIT_PENDING reads 1 from the next edge, so a read issued after the write
response never misses it. The shadow registers are copied into the store when
the commit is applied, not when COMMIT is written, so software must not write
COEF_SHADOW while COMMIT_PENDING is 1. LOAD_BUSY is 1 while a load is wanted
or its handshake is open, so it is 1 from the edge at which the store changes,
and soon after a register reset, when the identity set is loaded by itself.

6.3 AXI behaviour
-----------------

awready, wready and arready are registered. AW and W may arrive in either
order or together. When one arrives first its ready falls and the channel
waits for the other. The write takes place at the edge where the later of the
two handshakes completes, bvalid rises after that edge, and no new AW or W is
accepted until the B handshake, at which the readies rise again. A read
captures its data at the AR handshake edge and rvalid rises. No new AR is
accepted until the R handshake. With bready and rready held high a write or a
read takes two cycles. Read and write channels work independently. No access waits on the sample or
calibration clock, so every access completes on reg_clk alone, also while
either of those clocks is stopped.

6.4 Interrupts
--------------

reg_irq is a level, active high. It is registered from the OR of the bits
that are set in both IRQ_STATUS and IRQ_ENABLE, so it follows a change of
either register by one reg_clk cycle. Each IRQ_STATUS bit is set by its event and cleared by writing
1 to it. An event in the cycle of a write that clears the same bit leaves
the bit set. The events are:

* ITER_DONE, when the store accepts a calibration commit, and ITER_COUNT
  counts it at the same edge,
* CAL_ABORT, when calibration reports an aborted iteration (section 11 of
  the Taimen-HDC specification, which also gives when a reset of the
  calibration or register domain raises it),
* BIN_ERR, when a write to CAL_CFG carries an even TONE_BIN,
* CAL_DROP, when the store drops a calibration commit computed against a set
  that software or a register reset has since replaced.

ITER_DONE, ITER_COUNT and CAL_DROP change at the register edge after the
store takes or drops the set.


7 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is given in
the table below. None of these cases leaves the order free.

==================================  ==============================================================
Requests                            Outcome
==================================  ==============================================================
AXI read and write of one           The read returns the old value.
register at the same edge
AXI read and write of different     Independent, both complete.
registers at the same time
COEF_SHADOW write during a load,    No effect on the load or commit. Loads copy the store and a
snapshot or calibration commit      calibration commit copies the staging bank, never the shadow.
COMMIT during a load or snapshot    Deferred until the handshake has ended. COMMIT_PENDING is 1
                                    meanwhile.
Software and calibration commit     The software commit is applied first, and the calibration
pending together                    commit is then dropped (CAL_DROP). The software commit is
                                    pending from the edge of the COMMIT write. A calibration
                                    commit that the store takes at that same edge stands, and
                                    the software set is applied after it.
COEF_SHADOW write while             The write is included in the pending commit, because the
COMMIT_PENDING is 1                 shadow is copied when the commit is applied. Software must
                                    not do this.
Interrupt event and W1C clear of    The bit stays set.
the same bit at one edge
Capture write against capture       Never at the same time. The reader works only after the
read                                synchronized cap_done, and a new capture is requested only
                                    after cap_req has fallen and the writer is idle.
cal_stop_req against a commit,      The stop is honoured only at a step boundary, so the
snapshot or capture                 handshake in progress completes first and cal_stop_ack
                                    follows it.
cal_stop_req against a capture      cal_stop_ack needs cap_req low and the synchronized writer
request                             busy and done low, so it never rises while a capture runs.
cal_rst_n against a commit          The store commits the whole staging set or none of it.
reg_rst_n against a load            The load is dropped without a flip, and the identity load
                                    that follows the release replaces it.
Abort against a commit              If the store has already taken the request, the set is
                                    committed (ITER_DONE) and CAL_ABORT is raised as well.
==================================  ==============================================================

An access in the first cycle after each reset behaves as follows.

* After reg_rst_n, the reset synchronizer releases the register domain at
  the second reg_clk edge after reg_rst_n rises, and the readies are 1 from
  the next edge. An access presented in the first cycle after the release
  therefore completes its address handshake at the fourth edge (the fifth if
  the release falls in the setup window of an edge). Reads return the reset
  values, and COEF_ACTIVE reads 0. A COMMIT in this window is deferred until
  the identity load has finished.
* After smp_rst_n or a sample-clock restart, the AXI interface has not been
  affected. Coefficient writes and commits proceed, and the load that applies
  them completes in the sample domain after the release, within the 64-cycle
  reapply limit.
* After cal_rst_n, the AXI interface has not been affected. A CAL_RUN written to
  1 starts an iteration once the synchronized writer busy is low and no flag
  is set, and a cal_stop_req already high is acknowledged at IDLE.

While smp_clk is stopped a load cannot complete, so LOAD_BUSY stays 1 and a
further software commit stays pending until the clock returns.


8 Programming sequence
======================

The normal sequence from reset is as follows.

1. Identify. Read ID and check IDENT = 0x4844 and REVISION = 0x01. ORDER
   gives the number of coefficients per lane, ``ORDER`` - 1.
2. Configure. With CAL_RUN at 0 and STATUS.CAL_ACTIVE at 0, write CAL_CFG
   with MU_SHIFT and an odd TONE_BIN whose harmonic bins lie at least seven
   bins from DC (Taimen-HDC specification, section 6.1), and IRQ_ENABLE with
   the wanted events.
   Read IRQ_STATUS.BIN_ERR to check that the bin was taken.
3. Start calibration. Write CTRL.CAL_RUN = 1. Each accepted iteration raises
   ITER_DONE and counts in ITER_COUNT. The tone must be present at the
   converter input while calibration runs.
4. Stop calibration. Write CTRL.CAL_RUN = 0. The iteration in progress
   completes and commits, and STATUS.CAL_ACTIVE then falls. An iteration
   that starts at the first two cal_clk edges after the write also completes
   and commits.
5. Software commit. Write the new set into COEF_SHADOW, write COMMIT with bit
   0 = 1, and poll STATUS until COMMIT_PENDING and LOAD_BUSY are both 0. The
   set is then applied in every lane, and COEF_ACTIVE reads it back. If
   calibration is running, its next result computed against the old set is
   dropped (CAL_DROP).

The power manager stops cal_clk by raising cal_stop_req and waiting for
cal_stop_ack. It restarts cal_clk before it lowers cal_stop_req, and may raise
a new request only after cal_stop_ack has fallen. It may lower cal_stop_req
before cal_stop_ack has risen, and calibration then goes on.
