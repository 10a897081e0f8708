============================
Taimen-HDC integration notes
============================

1 Design
========

Taimen-HDC corrects the harmonic distortion of a 1.0 GS/s converter. It is
delivered as one flat hardened block, ``taimen_hdc``, in IHP SG13G2 at
``ORDER`` = 4. The converter's eight 12-bit samples enter on the south edge
every 125 MHz sample cycle, and the eight 16-bit corrected samples leave on
the same edge, beside smp_clk, smp_clk_valid and cor_valid. Every other port
is on the west edge. The block is timed in two modes, ``func`` and
``shift``. Its ports and registers are given in the Taimen-HDC interface
document and its behaviour in the Taimen-HDC specification.

These notes describe release 8.0. It keeps the ports, the register map, the
modes, the clocks and the port budgets of release 7.0 (commit ``beffeec``),
and its outline of 2,823.84 um x 1,776.60 um, every pin, the macro
positions, the supply straps and the 89 clusters of spare cells. Only the
RTL of three calibration units differs from release 7.0, with the top that
takes the unit abort to two of them (commit ``fb2182b``), and the block is
synthesized and laid out again with the flow of release 7.0. The changes
are as follows.

* The CORDIC takes the unit abort and ends a rotation in progress with busy
  and done low, at the abort edge, while its clock gate is still open. Abort
  takes priority over a start in the same cycle. In release 7.0 a rotation
  cut by an abort in MEASURE finished when the gate opened at the next
  MEASURE, and the Goertzel bank took its done as the answer to its own
  start, so the pass of harmonic 2 ran with a stale K (Taimen-HDC
  specification, sections 6.2 and 6.3.3).
* The capture reader and the normal-equation unit clear their read-pending
  flags on an abort, so no read of an aborted step clocks an output
  register when the unit gate opens again (Taimen-HDC specification,
  section 9.4). The capture reader gains an abort input for this.
* No flip-flop is added, and the block keeps its 13,483 scan flip-flops.

The ECO stage checks the antenna rules on the routed DEF, apart from the
router's own check, and places a buffer (sg13g2_buf_2,
``eco_antenna_buffer_*``) beside each gate pin over the rule. In run 71 no
gate pin was over the rule, so it placed none. In run 67 of release 7.0 it
placed one, at pin A_ADDR[3] of capture macro 5.

For the chip the outline, the pin positions and the supply straps stay as
in release 7.0, so the chip floorplan of release 7.0 holds. The netlist, the
placement and the wiring change, so every view of release 7.0 must be
replaced by the views of release 8.0. The spare list alone is unchanged
(section 10.2).

1.1 What software and the chip see
----------------------------------

Each lane has ``ORDER`` - 1 coefficients, c\ :sub:`2` to c\ :sub:`ORDER`, so
a set holds 8 x 3 = 24 coefficients. The register map is unchanged and
REVISION stays 0x01, so the ID register reads the same value in releases 7.0
and 8.0 and software cannot tell them apart. The items that software and the
ports see are given in the table below, after the Taimen-HDC interface
document, sections 6.1, 6.2, 7 and 8. The two releases differ only in the
last row. The bench figures of release 8.0 come from run 72 and those of
release 7.0 from run 68.

=============================  ==============================  ==============================
Item                           Release 8.0                     Release 7.0
=============================  ==============================  ==============================
ID register (0x000)            0x48440104, ORDER field 4       0x48440104, ORDER field 4
Coefficients a lane            3, c\ :sub:`2` to c\ :sub:`4`   3, c\ :sub:`2` to c\ :sub:`4`
Coefficients a set             24                              24
COEF_SHADOW[l][k]              0x100 + 32 l + 0x0, 0x4, 0x8    0x100 + 32 l + 0x0, 0x4, 0x8
COEF_ACTIVE[l][k]              0x200 + 32 l + 0x0, 0x4, 0x8    0x200 + 32 l + 0x0, 0x4, 0x8
Unmapped in each lane's slot   0xC to 0x1C                     0xC to 0x1C
Input edge E to cor_data       after edge E + 7                after edge E + 7
Latency on the bench           8 sample cycles (run 72)        8 sample cycles (run 68)
Calibration iteration          9,880 calibration cycles        9,880 calibration cycles
Clock-stop run                 43,134 sample cycles            43,134 sample cycles
Longest reapply                21 sample cycles                21 sample cycles
Software commit                Pending from the register edge  Pending from the register edge
                               of the COMMIT write             of the COMMIT write
Abort event in a cal_clk       Held in pause_abort, and the    Held in pause_abort, and the
pause                          iteration aborts at the resume  iteration aborts at the resume
Abort in MEASURE during a      The rotation ends at the        The rotation finished when the
CORDIC rotation                abort, and the bank's next      gate opened again, and the
                               start is answered by its own    next commit could be far from
                               rotation                        the model
=============================  ==============================  ==============================

Software must take the number of coefficients per lane from the ORDER field
and write all of them before a software commit. A driver written for
release 2.0 writes only c\ :sub:`2` and c\ :sub:`3`, so its commit applies
whatever COEF_SHADOW holds for c\ :sub:`4` (0 after a register reset), and
it cannot save or restore a calibrated c\ :sub:`4`. Unmapped offsets read 0
and ignore writes. The latency of 8 sample cycles, from driving adc_data to
sampling cor_data, is within the limit of 2 ``ORDER`` + 2. The latency
check of run 73 counts 8 register stages in every lane against that limit
of 10.

1.2 Source of the figures
-------------------------

The figures of release 8.0 come from three runs (Taimen-HDC run records,
runs 71 to 73). Run 71, ``make gds`` at 8 threads, laid out the RTL of
commit ``fb2182b`` from synthesis with the flow files of release 7.0, and
its report stage gives the bands of the placed layout. Its layout is that
of release 8.0. Run 72, the sign-off command with ``--record`` on the
layout of run 71, gives the sign-off figures: slack, clock arrival, power,
IR drop, wiring, bench results, coverage and mutants. Run 73, ``make
signoff`` from a clean checkout of commit ``2b146e3``, rebuilt the layout
of run 71 byte for byte (the DEF's SHA-256 begins ``4a8aff18df7e``). Its
own checks give the figures of the routed layout, the floorplan, the clock
trees, utilization, reset release, latency, the phase tolerance, the scan
chains and the hand-off views with their read-back, and it gives the
figures of the checks that only ``make signoff`` runs: the scan shift
check, the four-state runs of the routed netlist and the equivalence check.
Runs 73 and 74, the release run of the sign-off command, are given in
section 11.

The release 7.0 figures given for comparison come from runs 67 to 69: the
layout with its own checks (run 67), its recorded sign-off (run 68) and
``make signoff`` from a clean checkout of the release commit ``beffeec``,
which rebuilt the layout of run 67 byte for byte (run 69). The hold margin
analysis of section 5.3 was made on the build of release 5.0.


2 Outline and pins
==================

2.1 Changes against release 7.0
-------------------------------

The chip floorplan of release 7.0 holds for release 8.0. The die, the core,
the macro positions, the pins and the supply straps are those of release
7.0, and the floorplan check (``make check-floorplan``) proved the die, the
macro positions and the pins against the plan in run 73. The pins keep
their names, directions, edges, layers, shapes and positions, and their
order along each edge (Taimen-HDC interface document, section 3).

The antenna figures of the LEF pins follow the wiring, which is drawn again
in release 8.0, so the chip's antenna check must read the LEF of release
8.0. The outline and pins of both releases are given in the table below,
each from the DEF of its layout (runs 71 and 67) and the hand-off LEF made
from it. Pin positions are the centres of the pin shapes. The pin shapes and
layers of the hand-off LEF of run 73 are those of the LEF of release 7.0,
and only the antenna figures differ, on 305 of the 365 pins that carry
them.

======================================  ================================  ================================
Item                                    Release 8.0 (run 71)              Release 7.0 (run 67)
======================================  ================================  ================================
Die                                     2,823.84 um x 1,776.60 um         2,823.84 um x 1,776.60 um
Core, x                                 10.08 um to 2,813.76 um           10.08 um to 2,813.76 um
Core, y                                 11.34 um to 1,765.26 um           11.34 um to 1,765.26 um
LEF class and SIZE                      BLOCK, 2823.84 BY 1776.6          BLOCK, 2823.84 BY 1776.6
LEF pins                                378 (376 signal, VDD, VSS)        378 (376 signal, VDD, VSS)
South, lane 0, x                        27.36 um to 325.44 um             27.36 um to 325.44 um
South, lane 1, x                        380.64 um to 678.72 um            380.64 um to 678.72 um
South, lane 2, x                        733.44 um to 1,031.52 um          733.44 um to 1,031.52 um
South, lane 3, x                        1,086.24 um to 1,384.32 um        1,086.24 um to 1,384.32 um
South, smp_clk to cor_valid, x          1,401.12 um to 1,423.20 um        1,401.12 um to 1,423.20 um
South, lane 4, x                        1,439.52 um to 1,737.60 um        1,439.52 um to 1,737.60 um
South, lane 5, x                        1,792.32 um to 2,090.40 um        1,792.32 um to 2,090.40 um
South, lane 6, x                        2,145.12 um to 2,443.20 um        2,145.12 um to 2,443.20 um
South, lane 7, x                        2,498.40 um to 2,796.48 um        2,498.40 um to 2,796.48 um
West, register interface, y             1,732.50 um to 1,278.90 um        1,732.50 um to 1,278.90 um
West, cal_stop_req to cal_stop_ack, y   798.84 um to 782.04 um            798.84 um to 782.04 um
West, scan pins, y                      567.84 um to 429.24 um            567.84 um to 429.24 um
West, smp_rst_n, y                      239.82 um                         239.82 um
Strap ends on each of west and east     VDD 23, VSS 24                    VDD 23, VSS 24
Lowest strap, y                         VSS, 17.80 um to 20.00 um         VSS, 17.80 um to 20.00 um
Highest strap, y                        VSS, 1,756.60 um to 1,758.80 um   VSS, 1,756.60 um to 1,758.80 um
Pin order along each edge               Taimen-HDC interface document,    Taimen-HDC interface document,
                                        section 3                         section 3
Pin layers                              Metal2 south, Metal3 west,        Metal2 south, Metal3 west,
                                        TopMetal2 supply                  TopMetal2 supply
Signal pin shape                        0.2 um x 0.72 um on the die edge  0.2 um x 0.72 um on the die edge
Antenna figures of the LEF pins         From the wiring of run 71         From the wiring of run 67
======================================  ================================  ================================

The pitch within each group is 11.04 um on the south edge and 4.2 um on the
west edge. Each lane group is centred, to within 0.21 um, in its lane's
352.98 um slice, every south pin centre lies on the 0.48 um track grid and
every west pin centre on the 0.42 um grid. The sample clock group lies
16.80 um east of the last pin of lane 3 and 16.32 um west of the first pin
of lane 4 (Taimen-HDC specification, section 13.4).

2.2 Outline
-----------

The outline of run 71 is given in the table below. The core is 5,841 sites
of 0.48 um by 464 rows of 3.78 um, and its margins are whole sites and rows,
10.08 um at the west and east edges and 11.34 um at the south and north
edges, as in release 7.0. The abstract row is that of the hand-off LEF of
run 73, and it is the same as in release 7.0.

===========  ======================================================
Item         Value
===========  ======================================================
Die          2,823.84 um x 1,776.60 um (5,016,834.1 um\ :sup:`2`),
             origin at the south-west corner
Core         x 10.08 um to 2,813.76 um, y 11.34 um to 1,765.26 um
             (2,803.68 um x 1,753.92 um)
Abstract     LEF class BLOCK, no symmetry declared
===========  ======================================================

The die area is that of release 7.0. The utilization of the core at each
stage, from ``make check-utilization`` (run 73 on the layout of run 71, and
run 67), is given in the table below. The starting utilization is measured
at the scan stage, before the spare cells are placed, as it was defined at
release 5.0, and stays within the 62% +/- 1 point of the floorplan target.
The spare cells add 0.50 point to it (Taimen-HDC specification, section
13.1).

=============================  ====================  ====================
Stage                          Release 8.0 (run 73)  Release 7.0 (run 67)
=============================  ====================  ====================
Start, scan stage              61.94%                61.93%
Start, with the spare cells    62.44%                62.43%
Placed                         63.82%                63.83%
Routed                         65.22%                65.36%
=============================  ====================  ====================

The block is placed in R0, with its south edge facing the converter and the
down-converter. The south pins follow those blocks' lane and bit order from
west to east, so a mirrored placement would reverse it.

2.3 Pin sides
-------------

The signal pins of run 71 lie on two edges, as given in the table below.
The order along each edge is given in the Taimen-HDC interface document,
section 3, and the positions in section 2.1. Every signal pin is a
0.2 um x 0.72 um shape on the die edge.

=====  ======  ====  ===========================================================
Edge   Layer   Pins  Arrangement
=====  ======  ====  ===========================================================
South  Metal2  227   Eight lane groups of 28 pins at 11.04 um pitch, each
                     centred in its lane's 352.98 um slice, and smp_clk,
                     smp_clk_valid and cor_valid at the centre of the edge
West   Metal3  149   Four groups, each at 4.2 um pitch, north to south: the
                     register interface (109 pins) at the north end,
                     cal_stop_req, cal_rst_n, cal_clk, scan_clk and
                     cal_stop_ack at the middle, and the other scan ports
                     (34 pins) and smp_rst_n in the southern part
North                No pins
East                 No signal pins, only the supply strap ends
=====  ======  ====  ===========================================================

2.4 Keep-outs
-------------

What the layout of run 71 leaves at each edge is given in the table below.
The margins hold no cells, and no spare cell stands in them (section 10.1).

=====  ========  ===========================================================
Edge   Margin    What reaches the edge
=====  ========  ===========================================================
West   10.08 um  Signal pins on Metal3, TopMetal2 supply straps
East   10.08 um  TopMetal2 supply straps
South  11.34 um  Signal pins on Metal2
North  11.34 um  Nothing. The bins and terms macros reach the top row.
=====  ========  ===========================================================

Over its whole outline the block uses every metal layer. Signals route on
Metal1 to Metal5, Metal1 also carries the cell rails, TopMetal1 the vertical
straps and TopMetal2 the horizontal straps across the full die width. The
obstructions of the hand-off LEF cover Metal1 to TopMetal2. The chip must
keep its cells and wires out of the outline on every layer from Metal1 to
TopMetal2, and meets the block only at the signal pins and at the strap ends
on the west and east edges. The flow places no halo outside the die, and
none is assumed.


3 Supply
========

3.1 Supply pins and straps
--------------------------

The block has one supply pair, VDD and VSS. Release 8.0 keeps the supply
straps of release 7.0, so the chip's straps of release 7.0 meet them as
before. The supply pins in the hand-off LEF made in run 73 from the layout
of run 71 are given in the table below, and they are those of run 67. Each
strap runs the full die width and is a pin at both ends, and the VDD and
VSS straps alternate every 37.8 um. The LEF of run 73 holds 69 VDD and 72
VSS shapes on TopMetal2, three to each strap, as did that of run 67.

====  =========  ======  ======================  ======================  ======  =======
Net   Layer      Straps  Lowest strap, y (um)    Highest strap, y (um)   Width   Pitch
====  =========  ======  ======================  ======================  ======  =======
VDD   TopMetal2  23      55.60 to 57.80          1,718.80 to 1,721.00    2.2 um  75.6 um
VSS   TopMetal2  24      17.80 to 20.00          1,756.60 to 1,758.80    2.2 um  75.6 um
====  =========  ======  ======================  ======================  ======  =======

The grid inside the block, as the flow settings build it, is given in the
table below. It is that of release 7.0. The straps lie symmetrically in the
core, with the outermost of the 74 TopMetal1 straps centred 22.14 um inside
the west and east core edges and the outermost of the 47 TopMetal2 straps
7.56 um inside the south and north core edges (Taimen-HDC specification,
section 13.5).

=========  ==============================================  ==========  ==========
Layer      Use                                             Width (um)  Pitch (um)
=========  ==============================================  ==========  ==========
Metal1     Rails along the rows                            0.44        row
TopMetal1  Vertical straps over the core, 74               2.2         75.6
TopMetal2  Horizontal straps to the die edge, the supply   2.2         75.6
           pins, 47
TopMetal1  Straps over the seven capture macros, down to   2.2         20.0
           their Metal4 pins by stacked vias
Metal5     Stripes across the bins and terms macros,       2.2         20.0
           joining their Metal4 pins to TopMetal1
=========  ==============================================  ==========  ==========

3.2 Chip grid
-------------

TopMetal2 is the highest metal of the kit's technology, and the block's
straps occupy it over the core, so no chip grid can pass over the block.
The chip's TopMetal2 grid must meet every strap at both ends, on the west
and the east edge, at the positions of section 3.1. The sign-off figure of
section 3.3 holds every pin shape at the supply, the full-width straps
included, and feeding both ends comes closest to that condition.

3.3 IR-drop share
-----------------

The specification's static IR-drop limit is 3% per rail, 36 mV of the 1.2 V
supply. In a hierarchy the drops of the levels add, so this limit is shared
between the block and the chip. The block's figures come from the power and
IR checks of run 72, which take their activity from the workload run of the
testbench. The power was 71.57 mW on that run at the typical corner, 1.2%
below the 72.42 mW of release 7.0 (run 68) and within the sign-off goal of
80 mW. The power of each kind of cell, as the power check reports it, is
given in the table below. The leakage is 0.027 mW.

=====================  ====================  ====================
Cells                  Release 8.0 (run 72)  Release 7.0 (run 68)
=====================  ====================  ====================
Clock network          10.97 mW              11.66 mW
Sequential             37.08 mW              37.12 mW
Combinational          22.91 mW              23.03 mW
Macros                 0.61 mW               0.61 mW
Total                  71.57 mW              72.42 mW
=====================  ====================  ====================

The spare flip-flops have their clock pins tied low, so they add no sink
to a clock tree and no clock power (section 10.1).

The drop was computed at the power of run 72 with every TopMetal2 pin shape
held at the supply, 69 for VDD and 72 for VSS. The block's own static drop
and the share that remains for the chip are given in the table below. The
chip's share is rounded down. Against release 7.0 (0.140% on VDD and 0.119%
on VSS in run 68) the block's drop is 0.008 point larger on VDD and 0.030
point larger on VSS, and the chip's share is smaller by as much.

====  =======================  ============  ======================
Net   Block, run 72            Limit         Left for the chip
====  =======================  ============  ======================
VDD   0.148% (1.77 mV)         3% (36 mV)    2.85% (34.2 mV)
VSS   0.150% (1.80 mV)         3% (36 mV)    2.85% (34.2 mV)
====  =======================  ============  ======================

The chip's share covers its own grid up to the strap ends and the drop
along the block's TopMetal2 straps, which the block figure leaves out. The
drop along the straps alone is not yet measured.


4 Clocks
========

4.1 Clock ports
---------------

The four clock ports are given in the table below. The SDC clock names are
the port names, and each clock is defined at its pin and propagated through
the block's tree.

========  =======  ====  ==================================  ===================  ==============
Clock     Period   Pin   Relation                            Stopping             Uncertainty
                                                                                  (setup, hold)
========  =======  ====  ==================================  ===================  ==============
smp_clk   8.0 ns   S     Asynchronous to the others          Without notice,      0.24, 0.05 ns
                                                             section 7.1
cal_clk   10.0 ns  W     Asynchronous to smp_clk             By request and       0.30, 0.05 ns
                                                             acknowledge,
                                                             section 7.2
reg_clk   20.0 ns  W     cal_clk divided by 2 outside the    Never                0.60, 0.05 ns
                         block, rising edges aligned
scan_clk  40.0 ns  W     Shift mode only                                          1.20, 0.05 ns
========  =======  ====  ==================================  ===================  ==============

4.2 Insertion delay
-------------------

The insertion delay of each tree, counted from its clock pin, is given in
the table below for the layouts of runs 71 and 67, from the clock-tree
check (``make check-clock-tree``, run 73 for release 8.0). The arrivals are
late arrivals of the rising edge on extracted wires, with the 5% derates.
Latest is the latest sink of the tree, macro clock pins included. The
limits are 2.7 ns of insertion, and 0.5 ns of skew on smp_clk and 0.7 ns on
the others. The check does not run at the typical corner.

========  ======  ======  ===========  =========  ===========  =========
Clock     Mode    Corner  Latest (ns)  Skew (ns)  Latest (ns)  Skew (ns)
                          8.0          8.0        7.0          7.0
========  ======  ======  ===========  =========  ===========  =========
smp_clk   func    slow    1.541        0.329      1.707        0.318
smp_clk   func    fast    0.666        0.131      0.720        0.127
cal_clk   func    slow    2.099        0.359      2.333        0.287
cal_clk   func    fast    0.946        0.139      1.022        0.125
reg_clk   func    slow    1.533        0.073      1.821        0.081
reg_clk   func    fast    0.670        0.037      0.813        0.032
scan_clk  shift   slow    2.419        0.386      2.572        0.324
scan_clk  shift   fast    1.067        0.155      1.124        0.141
========  ======  ======  ===========  =========  ===========  =========

In run 73 the trees have 3,792 sinks on smp_clk (7 of them macro clock
pins), 8,697 on cal_clk (9), 1,010 on reg_clk and 13,499 on scan_clk (16),
as in release 7.0. The spare flip-flops are no sinks, because their clock
pins are tied low (Taimen-HDC specification, section 9.1).

Every tree meets both limits at both corners. At slow every tree ends
earlier than in release 7.0, smp_clk by 0.166 ns, cal_clk by 0.234 ns,
reg_clk by 0.288 ns and scan_clk by 0.153 ns. The longest, scan_clk at
2.419 ns, keeps 0.28 ns of the insertion limit against 0.13 ns in release
7.0. The skews of smp_clk, cal_clk and scan_clk grow to 0.329 ns, 0.359 ns
and 0.386 ns, and that of reg_clk falls to 0.073 ns. The skew of smp_clk,
at 66% of its limit, still comes closest.

Each root mux is placed beside the pin of its functional clock. scan_clk
enters beside cal_clk, next to the cal root mux, and a buffered feed from
its pin reaches the reg and smp root muxes. The scan feeds are balanced to
the trees on the routed layout. In run 71 this took one
sg13g2_dlygate4sd1_1 before the cal root mux and one sg13g2_dlygate4sd2_1
before the reg root mux, and none before the smp root mux. In run 67 it
took one sg13g2_buf_8 before the cal root mux and one before the reg root
mux. As in release 7.0 the reg tree starts with no delay cell. At slow its
sinks are reached at 1.461 to 1.533 ns, before the earliest cal sink at
1.740 ns, and it ends 0.57 ns before the cal tree, against 0.51 ns in
release 7.0 (Taimen-HDC specification, section 9.1). The timing of the
paths between the two clocks includes that offset (section 4.3).

The mean clock arrival at the registers, from which the port budgets of
section 5 count, is given in the table below in ns as the sign-off clocks
check reports it at all three corners, for runs 72 and 68. The trees of
release 8.0 differ (table above), so the chip must take the arrivals of
release 8.0. The mean is computed apart from the table above, which takes
the late arrival, so the two do not compare exactly.

========  ======  ======  ======  =======  =======  ======  ======
Clock     Mode    Slow    Slow    Typical  Typical  Fast    Fast
                  8.0     7.0     8.0      7.0      8.0     7.0
========  ======  ======  ======  =======  =======  ======  ======
smp_clk   func    1.445   1.601   0.914    1.006    0.618   0.671
cal_clk   func    1.979   2.264   1.278    1.428    0.877   0.953
reg_clk   func    1.487   1.764   0.948    1.133    0.640   0.772
scan_clk  shift   2.261   2.450   1.445    1.548    0.989   1.041
========  ======  ======  ======  =======  =======  ======  ======

At every corner the mean arrival of every clock is earlier than in release
7.0, at slow by 0.156 ns on smp_clk, 0.285 ns on cal_clk, 0.277 ns on
reg_clk and 0.189 ns on scan_clk. The largest difference between the clock
arrival at a port register and that mean, from the same check of run 72,
is given in the table below in ns. No port register exceeds its limit. In
run 68 the largest difference was 0.064 ns, on scan_clk at slow, and the
shift check counted 791 port registers on scan_clk, one fewer than in run
72.

========  ======  ==============  =====  =======  =====  =====
Clock     Mode    Port registers  Slow   Typical  Fast   Limit
========  ======  ==============  =====  =======  =====  =====
smp_clk   func    225             0.082  0.039    0.017  0.5
reg_clk   func    534             0.027  0.029    0.024  0.6
scan_clk  shift   792             0.090  0.050    0.030  1.2
========  ======  ==============  =====  =======  =====  =====

4.3 Phase of reg_clk against cal_clk
------------------------------------

reg_clk must be cal_clk divided by two outside the block, with its rising
edges aligned with those of cal_clk at the block's pins. The functional SDC
defines both clocks with their first rising edge at 0 ns and gives the
reason as follows.

  "reg_clk is cal_clk divided by two outside, rising edges aligned, so paths
  between the two are timed as synchronous"

The constraints therefore assume no phase offset between the two pins. They
define no allowance of their own for a phase error, and the Taimen-HDC
specification gives none. The only allowance that the constraints carry on
the paths between the two clocks is each clock's uncertainty (section 4.1),
which the specification sets as 3% of the period for setup and 50 ps for
hold without assigning any of it to the phase error. The difference between
the two trees inside the block is already timed, so the alignment is needed
at the pins, not at the registers.

The phase error that the block tolerates was measured with the timer on the
routed layout, with the functional SDC as it stands and its uncertainty
included (``make phase-tolerance``, one session a corner, the SPEF scaled to
the corner's RC as sign-off scales it). An offset of reg_clk at its pin moves
every path between the two clocks by the same amount, so each limit is the
smallest slack that the offset takes away. Each limit was confirmed by
timing the layout with the offset applied as a source latency of reg_clk,
5 ps inside it (every path met) and 5 ps beyond it (a path failed). Port
paths are left out, because the AXI budgets count from reg_clk and move with
it. The limits of release 8.0, measured in run 73 on its rebuild of the
layout of run 71, are given in the table below beside those of release 7.0,
measured in run 67 on its layout. In both releases and at both corners the
binding check is hold, from cal_clk to reg_clk for the late limit and from
reg_clk to cal_clk for the early one.

======  ==========  ==========  ===========  ===========
Corner  Late (ns)   Late (ns)   Early (ns)   Early (ns)
        8.0         7.0         8.0          7.0
======  ==========  ==========  ===========  ===========
slow    1.188       1.198       0.722        0.666
fast    0.449       0.403       0.198        0.219
======  ==========  ==========  ===========  ===========

The fast corner binds, so in release 8.0 reg_clk may reach its pin up to
0.449 ns after cal_clk or up to 0.198 ns before it, against 0.403 ns and
0.219 ns in release 7.0. At the fast corner of run 73 the binding paths are
u_solver.staging[290] to u_coef_store.store[290] (late) and
u_regs.tone_bin[5] to u_cal_ctrl.tone_bin[5] (early). In release 7.0 they
were u_solver.staging[241] to u_coef_store.store[241] and
u_coef_store.store[0] to u_solver.staging[0]. The check reads the PDK's
Liberty, while sign-off reads the platform's copy and its own extraction,
and the limits have not been timed with sign-off's views.


5 Port timing
=============

5.1 Budgets
-----------

The functional port budgets are given in the table below. Every port delay
counts from the mean clock arrival at the block's registers (section 4.2),
which lies later than the clock at the pin by that arrival.

================  ================================  ========  ================  ================
Interface         Ports                             Clock     Input delay       Output delay
                                                              (max, min)        (max, min)
================  ================================  ========  ================  ================
Converter input   adc_data                          smp_clk   3.2 ns, 0
Corrected output  cor_data, cor_valid               smp_clk                     3.6 ns, 0
Register input    s_axi_* inputs                    reg_clk   9.0 ns, 0
Register output   s_axi_* outputs, reg_irq          reg_clk                     10.0 ns, 0
Stop request      cal_stop_req                      cal_clk   0, section 5.2
Stop acknowledge  cal_stop_ack                      cal_clk                     0, section 5.2
Scan              scan_in, scan_out                 smp_clk   0, section 5.2    0, section 5.2
Resets            smp_rst_n, cal_rst_n, reg_rst_n,            none
                  smp_clk_valid
================  ================================  ========  ================  ================

scan_mode and scan_en are held by case analysis, at 0 in func and at 1 in
shift, so neither is timed. In shift every input other than scan_clk and
the two mode pins, functional or scan, has an input delay of 12.0 ns (max)
and 0 (min) against scan_clk, and every output the same output delay. The
shift SDC gives the reasons as follows.

  "The tester gets 30% of the period on each side (12 ns of 40). That leaves
  16 ns for the longest pin-to-chain wire across the die, plus uncertainty
  and setup, and keeps the budget independent of where a chain starts."

  "In shift every flip-flop takes SCD and every root mux scan_clk, so no
  functional pin reaches a chain. The tester still holds them against
  scan_clk, with the scan pins' budget."

In both modes every input is driven by an sg13g2_buf_2, every output is
loaded with 20 fF, and cell and net delays are derated by 5% early and late.

5.2 Asynchronous ports and exceptions
-------------------------------------

The exceptions of the functional SDC are given in the table below. Each
bound is a maximum delay with clock latency ignored, which bounds the path
inside the block.

=================================  ================================================  ======
Ports or paths                     Exception                                         Reason
=================================  ================================================  ======
smp_rst_n, cal_rst_n, reg_rst_n    4.0 ns from the pin, no hold check                1
smp_clk_valid                      4.0 ns from the pin, no hold check                2
cal_stop_req                       Input delay 0 on cal_clk, 4.0 ns from the pin,    3
                                   no hold check
cal_stop_ack                       Output delay 0 on cal_clk, 4.0 ns to the pin,     4
                                   no hold check
scan_in, scan_out                  Delay 0 on smp_clk, 8.0 ns from or to the pin,    5
                                   no hold check
smp_clk to and from the others     8.0 ns inside the block, no hold check            6
=================================  ================================================  ======

The reasons are quoted from the functional SDC.

1. "The resets assert at once and are released through hdc_reset_sync in
   every domain that reads them. Bound the pin to the cells at half a sample
   period so that all stages of a domain see the release together, and drop
   hold, which the synchronizer makes meaningless."
2. "smp_clk_valid clears the sample run flag and sets the calibration stop
   flag through reset synchronizers, like a reset, so it gets the same
   bound."
3. "cal_stop_req is a level from the power manager, read through
   hdc_sync_bit. The bound keeps the synchronizer's first stage close to its
   pin. The input delay only gives the pin a launching clock, so that its
   path counts as constrained; the bound replaces the setup check that it
   would make."
4. "cal_stop_ack is a registered level that the power manager synchronizes
   on a clock of its own. It has no budget outside, so its output delay is 0
   and the bound on the flop-to-pin path is what times it."
5. "With scan_en at 0 no flip-flop takes scan_in, and nothing outside
   samples scan_out, which follows the last flip-flop of its chain. A chain
   lies in whichever domain the layout gives it, so the pins are timed like
   the asynchronous ones: a nominal delay on smp_clk, a bound of one sample
   period on the wire, and no hold check. Shift mode times them for real."
6. "Every signal between the sample domain and the other two enters a
   synchronizer, or is bus data held still by the load or capture handshake
   that such a synchronizer qualifies. Bound the wire to one sample period,
   so that held data settles long before the handshake lets it be taken, and
   drop hold, which has no meaning between unrelated edges."

In func the chip holds scan_in and leaves scan_out unsampled (Taimen-HDC
interface document, section 4).

5.3 Timing results
------------------

The worst slack of run 72, from the slack reports of the sign-off on its
own extraction with 5% derates, is given in the table below in ns beside
that of run 68. Output setup and hold are the paths to the output pins.
The corner is given where it is not slow for setup, output setup and
recovery, or fast for hold, output hold and removal.

===================================  ==================================  ==================================
Check                                Release 8.0 (run 72)                Release 7.0 (run 68)
===================================  ==================================  ==================================
Setup, worst                         +0.747, Goertzel engine 6           +0.267, cal_stop_req to
                                     stage_a_sin to product_q[35]        u_cal_ctrl.u_sync_stop.meta
Setup, cal_clk register to register  +0.747, the worst setup path        +0.681, Goertzel engine 6
                                                                         stage_a_sin to product_q[36]
Setup, cal_stop_req                  +1.093                              +0.267
Setup, solver update into staging    +1.008                              +0.748
Setup, smp_clk                       +1.073, lane 7 term to              +0.994, lane 7 term to
                                     final_high[19]                      final_high[11]
Setup, reg_clk                       +2.952, s_axi_araddr[7] to          +3.719, s_axi_araddr[9] to
                                     s_axi_rdata[14]                     s_axi_rdata[14]
Hold, worst                          +0.085, A_DIN[30] of capture        +0.091, A_DIN[1] of capture
                                     macro 0                             macro 6
Recovery, worst                      +1.438, reg_rst_n to                +1.538, reg_rst_n to
                                     u_clk_rst.u_smp_reg_event           u_clk_rst.u_smp_reg_event
Recovery, cal_rst_n                  +2.392                              +1.936
Recovery, reg_rst_n                  +1.438                              +1.538
Removal, worst                       +0.293                              +0.255
Output setup, cal_stop_ack           +2.195                              +1.983
Output setup, cor_data               +2.757                              +2.749
Output hold, cor_data                +0.945 at slow, +0.318 at fast      +0.762 at slow, +0.239 at fast
Output hold, worst                   +0.318, cor_data[35]                +0.239, cor_data[73]
Clock-gate enable, setup             +3.218, bank 1 gate of              +3.334, bank 1 gate of
                                     evaluator lane 2                    evaluator lane 1
Clock-gate enable, hold              +0.439, bin gate of Goertzel        +0.444, bin gate of Goertzel
                                     engine 3                            engine 5
===================================  ==================================  ==================================

The worst setup path lies between registers of the Goertzel bank. The
cal_stop_req input to its synchronizer, the worst setup path of release 7.0,
keeps +1.093 ns under the 4.0 ns bound of section 5.2. The worst path into
a read address of a capture macro, B_ADDR[4] of capture macro 0, keeps
+4.534 ns, against +0.672 ns into B_ADDR[4] of capture macro 6 in release
7.0.

The flags that reg_rst_n sets in the cal and smp domains are fixed, the cal
flag beside the reg_rst_n pin and the smp flag at the west end of the south
band, and the test-mode gate of reg_rst_n stands beside the pin. The worst
recovery path is that of reg_rst_n into the smp flag, at +1.438 ns, and
cal_rst_n into its own synchronizer keeps +2.392 ns.

The hold figures of the sign-off and of the flow's own timer differ, and
hold repair on the routed layout sees only the latter. The difference on
release 5.0, from ``make hold-margin`` over the 100 worst hold endpoints of
the sign-off in each mode and corner, is given in the table below in ns as
sign-off minus flow (Taimen-HDC run records, section 5).

=====  ======  ======  ======  ===============
Mode   Corner  Mean    Worst   95th percentile
=====  ======  ======  ======  ===============
func   fast    -0.004  -0.042  -0.037
func   slow    +0.028  -0.005  +0.008
shift  fast    +0.007  -0.003  +0.001
shift  slow    +0.024  -0.005  +0.006
=====  ======  ======  ======  ===============

The gap lies at the SRAM data inputs at the fast corner, at most 0.042 ns,
and elsewhere it is at most 0.004 ns. The hold repair on the routed layout
therefore gives the SRAM clock pins 0.10 ns of hold uncertainty, the SDC's
0.05 ns and 0.05 ns more, and keeps its margin of 0.06 ns everywhere. The
worst hold of run 72 is +0.085 ns, against +0.091 ns in release 7.0.

The flow's own timer, at the end of the repair on the routed layout of run
71, gives a setup slack at slow of +0.901 ns on smp_clk, +0.396 ns on
cal_clk and +3.352 ns on reg_clk, and a hold slack of +0.106 ns at fast,
against +0.830 ns, +0.381 ns, +4.005 ns and +0.113 ns in run 67.

The worst slack of each mode and corner of run 72 is given in the table
below in ns. In shift the resets are held inactive, and no recovery or
removal path is timed. In func the worst output hold is on cor_data at
every corner.

======  ===============  ========  =======  ============  ===========  ========  =======
Mode    Corner           Setup     Hold     Output setup  Output hold  Recovery  Removal
======  ===============  ========  =======  ============  ===========  ========  =======
func    slow_1p08V_125C  +0.747    +0.366   +2.195        +0.945       +1.438    +0.784
func    typ_1p20V_25C    +2.163    +0.191   +2.932        +0.542       +2.429    +0.463
func    fast_1p32V_m40C  +2.756    +0.085   +3.346        +0.318       +2.978    +0.293
shift   slow_1p08V_125C  +19.355   +0.366   +25.025       +0.679
shift   typ_1p20V_25C    +22.516   +0.218   +25.757       +0.405
shift   fast_1p32V_m40C  +24.239   +0.124   +26.162       +0.244
======  ===============  ========  =======  ============  ===========  ========  =======

The worst slack of release 7.0 (run 68) is given in the table below in ns
for comparison. Against it, setup is larger at every corner in func and
smaller at every corner in shift, output setup, output hold and removal are
larger at every corner, and recovery is smaller at every corner of run 72.

======  ===============  ========  =======  ============  ===========  ========  =======
Mode    Corner           Setup     Hold     Output setup  Output hold  Recovery  Removal
======  ===============  ========  =======  ============  ===========  ========  =======
func    slow_1p08V_125C  +0.267    +0.363   +1.983        +0.762       +1.538    +0.691
func    typ_1p20V_25C    +1.650    +0.194   +2.802        +0.424       +2.494    +0.404
func    fast_1p32V_m40C  +2.441    +0.091   +3.261        +0.239       +3.017    +0.255
shift   slow_1p08V_125C  +20.044   +0.363   +24.134       +0.513
shift   typ_1p20V_25C    +22.843   +0.218   +25.234       +0.305
shift   fast_1p32V_m40C  +24.382   +0.120   +25.857       +0.190
======  ===============  ========  =======  ============  ===========  ========  =======

In run 72 the sign-off timed 56,233 endpoints, of which 1,888 fall under
the 20 exceptions of section 5.2, and its electrical check found no pin
over its slew, capacitance or fanout limit at any corner in either mode.
In run 68 it timed 56,232 endpoints, 1,886 of them under the exceptions.


6 Resets
========

6.1 Minimum length
------------------

Each reset port is active low, asserted asynchronously and released inside
the block by a synchronizer on its own domain clock. The minimum lengths of
the Taimen-HDC specification, section 10.3, are given in the table below.
Each is two cycles of the domain's own clock, with that clock running.

=========  ==============  =======
Reset      Clock running   Minimum
=========  ==============  =======
smp_rst_n  smp_clk         16 ns
cal_rst_n  cal_clk         20 ns
reg_rst_n  reg_clk         40 ns
=========  ==============  =======

All three resets are asserted together at power-up, each for at least its
minimum length. A calibration reset while cal_clk is stopped needs the clock
restarted first. smp_clk_valid has no minimum low time.

6.2 Reset of one domain alone
-----------------------------

What a reset of one domain alone does is given in the table below, after
the Taimen-HDC specification, sections 10.4 to 10.6, and the Taimen-HDC
interface document, section 5.

=========  ========================================  ========================================
Reset      Seen at the ports                         Effect inside
=========  ========================================  ========================================
smp_rst_n  cor_valid is 0 and adc_data is ignored.   The evaluator control, the capture
           After the release cor_valid rises when    writer and cor_valid are cleared, and
           the committed set has been reloaded       the coefficient banks keep their
           (section 7.1). The AXI interface is not   contents. Calibration aborts only in
           affected.                                 its snapshot or capture step.
cal_rst_n  cal_stop_ack is 0. The AXI interface is   Calibration returns to idle without a
           not affected, and STATUS.CAL_ACTIVE       commit, unless the store has already
           falls. CAL_ABORT is not raised.           taken the commit request, in which case
                                                     the full set is committed. The evaluator
                                                     keeps running on its active bank.
reg_rst_n  Every AXI ready and valid is 0 and        Every register returns to its reset
           reg_irq is 0. cor_valid stays 1.          value and the store to the identity
                                                     set, which is loaded into the evaluator
                                                     after the release. A load in progress
                                                     is dropped, and calibration aborts in
                                                     any step.
=========  ========================================  ========================================

After reg_rst_n rises, the register domain is released at the second
reg_clk edge and the AXI readies are 1 from the next edge.

6.3 Release timing
------------------

The release must reach every reset flip-flop of its domain within one
cycle. The release of each domain on the layouts of runs 71 and 67 is
given in the table below, from the reset release check (``make
check-reset-release``, run 73 for release 8.0) at the slow corner on
extracted wires. Latest is the latest arrival of the release at a reset pin
of the domain.

============================  ========  ======  ===========  ===========
Synchronizer                  Clock     Period  Latest (ns)  Latest (ns)
                                                8.0          7.0
============================  ========  ======  ===========  ===========
u_clk_rst.u_smp_reset_sync    smp_clk   8.0     3.431        4.172
u_clk_rst.u_cal_reset_sync    cal_clk   10.0    6.070        6.222
u_clk_rst.u_reg_reset_sync    reg_clk   20.0    7.921        5.878
============================  ========  ======  ===========  ===========

Every release arrives within its period. The smp release is 0.74 ns and
the cal release 0.15 ns earlier than in release 7.0, and the reg release
2.04 ns later. The cal release still comes closest to its period. In run
73 the three synchronizers reach 35, 347 and 934 reset pins. The reset
pins of the spare flip-flops are tied low and lie on no reset tree. As in
release 7.0, the cal synchronizer and its test-mode gate are fixed at the
centre of their reset pins, and the reset nets are buffered afresh by
electrical repair. The sign-off recovery and removal slack is given in
section 5.3.


7 Clock stop
============

7.1 Sample clock
----------------

smp_clk may stop without notice. smp_clk_valid must be low for the whole
time that smp_clk is not valid, and it has no minimum low time. Low, it
clears the sample domain at once through a reset-synchronizer cell, because
no synchronizer on smp_clk can see a stop. cor_valid is then 0, a running
calibration iteration aborts in any step, and the AXI interface stays
available. While smp_clk is stopped a load cannot complete, so
STATUS.LOAD_BUSY stays 1 and a further software commit stays pending. After
the restart the last committed set must be applied again within 64 sample
cycles of the release, and cor_valid rises when it reaches the output.

The testbench stops smp_clk low after its last falling edge, lowers
smp_clk_valid three quarters of a period later and raises it a quarter
period before the first edge of the restart.

7.2 Calibration clock
---------------------

cal_clk is stopped by the power manager through the cal_stop_req and
cal_stop_ack levels, as follows.

1. The power manager raises cal_stop_req.
2. The block raises cal_stop_ack at the next step boundary of calibration,
   or in idle, once no unit is busy and no capture runs.
3. The power manager may stop cal_clk while cal_stop_ack is 1.
4. It restarts cal_clk and then lowers cal_stop_req.
5. cal_stop_ack falls, and calibration resumes or aborts. A sample-clock
   stop or a register reset during the pause, or a sample reset during a
   pause before the capture, aborts the iteration.

A new request may be raised only after cal_stop_ack has fallen. cal_stop_ack
comes from a cal_clk register, and the power manager must synchronize it.
In idle with the capture writer idle, cal_stop_ack rises at the third
cal_clk edge after cal_stop_req rises, and it always falls at the third edge
after cal_stop_req falls (the fourth when the change meets the setup window
of an edge). After a capture the boundary waits until the synchronized
cap_done has fallen, and a request is honoured there. The worst case from
request to acknowledge is therefore a measurement, about 6,240 calibration
cycles at ``ORDER`` = 4 (Taimen-HDC specification, sections 6.3 and 12).
Every calibration clock gate is closed while cal_stop_ack is 1.

The block does not ask for cal_clk. The power manager restarts cal_clk and
lowers cal_stop_req before software starts calibration, and a CAL_RUN written
during a pause takes effect at the resume.

7.3 Reapply and stop-and-restart results
----------------------------------------

The reapply time is measured from the first sample edge after a restart or
a sample reset to the first valid output from the latest committed set, and
the limit is 64 sample cycles. The clock_stop run stops and restarts both
stoppable clocks and resets each domain alone, mid-capture and mid-solve.
The sign-off runs every bench run on the RTL, and again on the synthesized
and on the routed netlist from four start states each (all ones and three
random). The netlist runs are zero-delay simulations, and timing is covered
by section 5.3.

The results of release 8.0 (run 72) are given in the table below. The
last column counts the eleven bench runs, the bin175 and large_start runs
included. The netlist figures are those of every start state.

===================  ============  ============  ==============  ===============  ==========
Build, release 8.0   clock_stop    Start states  reapply_cycles  stop_run_cycles  Bench runs
===================  ============  ============  ==============  ===============  ==========
RTL                  BENCH PASS    one           21              43,134           11 of 11
Synthesized netlist  BENCH PASS    four          21              43,134           11 of 11
Routed netlist       BENCH PASS    four          21              43,134           11 of 11
===================  ============  ============  ==============  ===============  ==========

stop_run_cycles is the length of the clock_stop run in sample cycles, and
its limit is 50,000. In run 72 the run was 43,134 cycles long, the longest
reapply was 21 cycles, and every run passed in every build and from every
start state, the workload run included. Run 68 of release 7.0 gave the same
results in every build.

The four-state runs of the routed netlist (``make four-state-netlist``)
start from all unknowns with every reset at its minimum length. In run 73
they passed the clock_stop, calibration and resets runs at seeds 1, 2 and 3,
as in release 7.0 (run 69). The spare flip-flops are held in reset, so their
outputs are known from the first step.


8 Scan
======

8.1 Mode pins
-------------

The pins that select the mode are given in the table below. In shift every
domain root takes scan_clk, every reset and flag is held inactive, the SRAM
enables are held low and scan_en opens every clock gate.

=========  ========  ========  ==========================================
Pin        func      shift     Function
=========  ========  ========  ==========================================
scan_mode  0         1         Root clock muxes to scan_clk, static
scan_en    0         1         Scan flip-flops take the chain input
scan_clk   not used  25 MHz    Shift clock, 40 ns
=========  ========  ========  ==========================================

8.2 Chains
----------

The flow stitches 16 chains, each within one clock domain. Chain i runs
from scan_in[i] to scan_out[i], and no chain inverts. There are ten cal
chains (0 to 9), the reg chain 10 and five smp chains (11 to 15), over the
13,483 registers of the synthesized netlist. The spare flip-flops are not
on the chains (section 10.1).

The chains are stitched by location on each layout, so scan patterns must
be made from the scan views of release 8.0 and not taken over from release
7.0. The chain lengths of run 71, from its scan stitching stage, are given
in the table below beside those of run 67. The scan shift check (``make
scan-shift``) traced the 16 chains on the routed netlist in run 73, with all
13,483 scan flip-flops, each chain on one functional clock root.

=====  ======  ============  ============  ===========  ============
Chain  Domain  Length (8.0)  Length (7.0)  Input        Output
=====  ======  ============  ============  ===========  ============
0      cal     875           874           scan_in[0]   scan_out[0]
1      cal     869           868           scan_in[1]   scan_out[1]
2      cal     869           870           scan_in[2]   scan_out[2]
3      cal     868           869           scan_in[3]   scan_out[3]
4      cal     867           867           scan_in[4]   scan_out[4]
5      cal     868           868           scan_in[5]   scan_out[5]
6      cal     867           867           scan_in[6]   scan_out[6]
7      cal     868           868           scan_in[7]   scan_out[7]
8      cal     867           867           scan_in[8]   scan_out[8]
9      cal     870           870           scan_in[9]   scan_out[9]
10     reg     1,010         1,010         scan_in[10]  scan_out[10]
11     smp     757           757           scan_in[11]  scan_out[11]
12     smp     756           756           scan_in[12]  scan_out[12]
13     smp     756           756           scan_in[13]  scan_out[13]
14     smp     756           756           scan_in[14]  scan_out[14]
15     smp     760           760           scan_in[15]  scan_out[15]
Total          13,483        13,483
=====  ======  ============  ============  ===========  ============

The shift results in the table below come from the scan shift simulation
of the routed netlist in run 73, with seed 1. Each case shifts twice the
longest chain.

===============  =======  ===================
Case             Shifts   Result
===============  =======  ===================
Resets released  2,020    every chain matched
Resets asserted  2,020    every chain matched
===============  =======  ===================

Shift timing is given in section 5.3. Capture (scan_mode 1, scan_en 0) is
not a timed mode.


9 Views
=======

9.1 Views for the chip
----------------------

``make handoff`` builds the views from the final database of the layout
into ``build/flow/VARIANT/handoff/``, as given in the table below. CORNER is
one of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

======================  ============================  =============================================
View                    File                          Content
======================  ============================  =============================================
GDS                     taimen_hdc.gds                Routed layout merged with the kit's cell and
                                                      SRAM layouts, filler cells, no metal fill
Abstract                taimen_hdc.lef                Outline, pins and obstructions for the placer
Timing models           taimen_hdc_CORNER.lib         One model a corner, each written in a session
                                                      of its own
Netlist                 taimen_hdc.v                  Routed netlist without supply pins, spare
                                                      cells included
Netlist with supplies   taimen_hdc_power.v            Routed netlist with VDD and VSS pins
Parasitics              taimen_hdc.spef               The flow's extraction of the routed layout,
                                                      one nominal file for every corner
Layout database         taimen_hdc.def                Routed DEF
Constraints             taimen_hdc_func.sdc,          func and shift, standing alone without the
                        taimen_hdc_shift.sdc          sign-off helper that the project's SDCs
                                                      source, generated from them on the final
                                                      layout
Spare list              taimen_hdc_spares.csv         Name, master, cluster, domain, place and
                                                      orientation of every spare cell
                                                      (section 10.2)
======================  ============================  =============================================

Each timing model is written in a session of its own, because with two
corners loaded the fast model takes the slow corner's clock latency and
clock-to-output, which would hide hold misses in the chip. The models are
written without the SDC's input drivers, so that the chip's own drivers are
counted once. ``make handoff`` writes the spare list and holds every
register to its distance limit from a cluster (section 10.1), and ends by
reading its views back, the abstract and the timing models into the placer,
and the netlist, parasitics and constraints into the static timer at each
corner and mode.

The kit's extraction rules hold one nominal model, so one SPEF serves every
corner. The sign-off scales its capacitance by 1.12 for maximum RC and by
0.88 for minimum RC. The stand-alone SDCs give each port delay against
one register clock pin of its clock (``-reference_pin``), the pin whose
arrival is nearest the mean clock arrival, so they hold for this netlist
only. They are generated in a timer session that loads the three corners,
and the same session times the written file against the project's SDC and
finds every endpoint's and every input port's worst slack equal. Both
stand-alone SDCs made in run 73 from the layout of run 71 were found to time
as the project's SDCs do, as were those of release 7.0 in run 67.

9.2 Read-back
-------------

At the end of ``make handoff`` the views are read back. The block LEF and
the three timing models are read into the placer with the kit's technology
and cell LEFs, and the block is placed in a generated test top. The LEF must
declare a block of the die's size. Each model is checked against the LEF for
pins and directions and against its corner's voltage and temperature, and
must have the same arcs as the slow one. Clock to output must grow from fast
to typical to slow. The netlist, SPEF and stand-alone SDC are then timed at
slow, typical and fast in func and shift, one session each. A read-back
fails on any warning or error while reading, an SDC that sources another
file, a loaded net without parasitics, a constraint gap or an unconstrained
endpoint. The 11 input ports that no register reads are excepted, and so
are the clock pins of the spare flip-flops, whose net a tie cell drives.
These are noted in the log, and any other register pin without a clock
still fails. Slack is reported, not judged, because the wires are nominal.
The GDS, the DEF and the netlist with supply pins are not read back, and
the timing models cover func mode only. ``make handoff-readback-bad``
plants a constraint that names a port the block does not have, the
project's own SDC, the slow model in place of the fast one, a constraint
that stops reg_clk at its root mux, so that 1,010 registers lose their
clock beside the tied spare pins, and a folder without views, and passes
only if each is refused.

The views of release 8.0 were read back in run 73. The read-back of the
abstract and the timing models passed, and clock to cor_valid grew from
1.032 ns (fast) to 1.562 ns (typical) and 2.490 ns (slow), against
1.164 ns, 1.775 ns and 2.827 ns for the views of release 7.0 (run 67). As
in release 7.0, the models held 705 arcs, and 18 pins had none: the 11
unread inputs, the four constant response outputs, scan_clk, scan_en and
scan_mode. The timing read-backs noted the 267 clock pins of the spare
flip-flops as held by tie cells. All six passed, with the worst slack given
in the table below in ns beside that of the views of release 7.0.

======  ===============  ========  =======  ========  =======
Mode    Corner           Setup     Hold     Setup     Hold
                         8.0       8.0      7.0       7.0
======  ===============  ========  =======  ========  =======
func    slow_1p08V_125C  +0.396    +0.312   +0.381    +0.295
func    typ_1p20V_25C    +2.205    +0.185   +1.687    +0.186
func    fast_1p32V_m40C  +2.766    +0.106   +2.439    +0.113
shift   slow_1p08V_125C  +19.756   +0.295   +20.352   +0.226
shift   typ_1p20V_25C    +22.432   +0.154   +22.781   +0.107
shift   fast_1p32V_m40C  +23.973   +0.073   +24.174   +0.051
======  ===============  ========  =======  ========  =======

On its own extraction the sign-off gave setup in func at slow and hold in
func at fast a slack of +0.747 ns and +0.085 ns in run 72, against
+0.267 ns and +0.091 ns in release 7.0. ``make handoff-readback-bad``,
which is not part of ``make signoff``, refused each planted fault on the
views of release 8.0 in the build of run 73.

The check compares the block's place in the test top, and the LEF size with
the die, in database units. A comparison as text in um failed on a
rounding of the top edge in run 28 (Taimen-HDC run records, runs 28 and
29), and on the views of run 52, whose flow settings give the height as
1776.60 um where the LEF gives 1776.6, although the LEF size equals the die.


10 Spare cells and metal-only changes
=====================================

10.1 Spare cells
----------------

Release 8.0 carries 89 clusters of unused cells, so that a fault found
after tape-out can be mended by a change to the metal and via layers alone
(Taimen-HDC specification, section 13.6). The clusters are fixed by the
flow after the power grid and before placement, and they are not counted
as logic, so the synthesized netlist is unchanged. Each cluster holds the
cells given in the table below, chosen for the fixes that the control
units would most likely need. The flip-flop is the kit's D flip-flop with
reset and a Q output, one for each of the three functional domains, so that
the nearest cluster serves a fix in any domain.

============================  ================  ==========  ========
Cell name                     Master            In cluster  In block
============================  ================  ==========  ========
nand_0, nand_1                sg13g2_nand2_1    2           178
nor_0, nor_1                  sg13g2_nor2_1     2           178
inv_0, inv_1                  sg13g2_inv_1      2           178
andor                         sg13g2_a21o_1     1           89
mux                           sg13g2_mux2_1     1           89
xor                           sg13g2_xor2_1     1           89
buf                           sg13g2_buf_2      1           89
flop_smp, flop_cal, flop_reg  sg13g2_dfrbpq_1   3           267
tie_0 to tie_4                sg13g2_tielo      5           445
Total                                           18          1,602
============================  ================  ==========  ========

The 1,602 spare cells cover 24,706.7 um\ :sup:`2`, 1.40% of the
1,770,264.7 um\ :sup:`2` of standard cells at the scan stage. With them the
bands of the placed layout of run 71 are 72.7% (south), 9.7% (capture
channels) and 75.1% (north) full, against 73.0%, 9.9% and 75.0% in run 67.
Every spare cell of run 71 has the name, master, place and
orientation that it has in release 7.0.

Every spare cell is named ``spare_r<row>c<column>_<cell>``, with the cell
names of the table above. The rows are numbered 0 to 5 from the south edge,
0 and 1 in the south band and 2 to 5 in the north band, and the columns 00
to 15 from the west. A query for ``spare_*_flop_cal`` therefore finds every
calibration flip-flop, and one for ``spare_r3c07_*`` the cells of one
cluster. The net of tie cell ``tie_<n>`` is named
``spare_r<row>c<column>_low_<n>``, since a net named like a cell stops the
Verilog readers of the hand-off netlist.

The clusters stand at the centres of a grid of 16 columns and 6 rows. Each
column is 176.49 um wide, two to each lane slice, so that a fix in a lane's
datapath finds its cells within that lane's slice. The rows are 144.33 um
tall in the south band and 173.81 um in the north band. The grid stays
clear of the capture band and its halos, and no cluster stands within
100 um of a channel mouth beyond the macro halos. A cluster whose grid point
falls there, or on a fixed cell, is moved up to 90 um along the rows and
40 um across them. The seven grid points of the top row that fall on the
bins and terms macros or their halos (r5c05 to r5c08 and r5c11 to r5c13)
are dropped. The lowest clusters stand at y = 79.38 um and the westmost at
x = 66.72 um.

Every input of a cluster is tied low, at most seven pins to a tie cell, one
under the kit's fanout limit of 8, so that a fix can tie one more pin to it.
The
outputs are left open. The clock and reset pins of the spare flip-flops are
tied low as well, so each flip-flop is held in reset with Q at 0. It never
switches, its output is known from reset in a four-state simulation, and it
adds no sink to a clock tree. The spare flip-flops are not on the scan
chains. The spare cells and their tie nets are marked do-not-touch, so that
no repair splits a tie net or resizes a spare.

The distance from every register to its nearest cluster on the layout of
run 71 (``make handoff`` in run 73), as Manhattan distance from the register's place to the mean place
of the cluster's cells, is given in the table below. ``make handoff`` fails
when a register lies beyond its limit.

==========================  =====  ============================  ===========
Registers                   Count  Furthest from a cluster (um)  Limit (um)
==========================  =====  ============================  ===========
South band                  3,569  183.8                         190
Capture channels            448    488.0                         500
North band                  9,466  181.2                         190
==========================  =====  ============================  ===========

No cluster stands in the capture channels, so a fix to the capture writer
or reader uses a cluster at a channel mouth and the wire through the
channel.

10.2 Spare list
---------------

The spare list gives the place of every spare cell of the layout. ``make
handoff`` writes it as ``build/flow/VARIANT/handoff/taimen_hdc_spares.csv``,
and ``make spare-list`` writes it alone. The list of the release layout is
also committed as ``doc/taimen_hdc_spares.csv``. It is a CSV file whose first
two lines are comments starting with ``#``, followed by a header line and
one line per spare cell, sorted by name. Its columns are given in the table
below. The spare list of run 73 equals the committed list, read from the
layout of run 63 of release 6.0, line for line, apart from the first comment
line, which names the layout that the list was read from.

===========  ==================================================================
Column       Content
===========  ==================================================================
name         Instance name, ``spare_r<row>c<column>_<cell>``
master       Cell master of the kit, for example sg13g2_nand2_1
cluster      ``r<row>c<column>``
domain       smp, cal or reg for a flip-flop, empty for every other cell
x_um, y_um   Lower-left corner of the cell in um from the die origin, two
             decimals
orientation  DEF orientation of the cell
===========  ==================================================================

10.3 Metal-only change
----------------------

A metal-only change wires spare cells into the logic and leaves the cells,
their places and the fill as they are. On this block it is made on a copy
of the routed database of the release layout, with its parasitics, in the
following steps.

1. The spares are chosen in the cluster nearest the fault. A spare
   flip-flop needs a leaf net of its own domain's clock tree near the
   cluster that drives only clock pins of that domain and has fewer than 8
   loads, so that one more stays under the fanout limit. A leaf behind a
   clock gate only ticks while the gate is open, so an ungated leaf is
   preferred.
2. The router and antenna faults already in the start are counted, so that
   the change can be judged against them.
3. The do-not-touch mark is cleared on every spare cell and net that the
   change uses, because the layout tool refuses to disconnect a pin of a
   do-not-touch cell.
4. Incremental global routing is started.
5. Each spare input is disconnected from its tie net and connected to its
   new net. A spare flip-flop's CLK goes to the leaf net of step 1, its
   RESET_B to a net of its domain's reset tree with room under the fanout
   limit, and its D to its data net. A cell put in series on a net takes
   the driver on a new net to its input and drives the old loads from its
   output.
6. The do-not-touch mark is set again on the spare cells and their tie
   nets.
7. The wires of every touched net, the tie nets that lost a pin included,
   are destroyed.
8. Incremental global routing is ended, and the touched nets are routed in
   detail. Nets that still carry a violation are drawn again first.
9. Antennas are checked, and the router and antenna faults are compared
   with those of step 2.
10. The database, DEF and netlist are written, the layout is extracted and
    timed at every scene, and the timing of the new endpoints and of the
    chosen nets is reported.
11. The scratch sign-off configuration
    ``signoff/taimen_hdc_spare_trial.toml`` is run on the changed layout
    with its frozen, routing and antenna checks (``make
    spare-trial-signoff``). Its ``[frozen]`` table holds the base layers,
    the placement, the pins, the pin order, the outline, the ports and the
    clock tree to those of the start, with the spare flip-flops excepted as
    new leaf sinks, and its goals allow no cell added, removed, resized or
    moved. It shows that only metal and vias changed.

The data net of a spare flip-flop is best taken from a register on the same
leaf, so that the spare shares its hold. A net from elsewhere needs hold
slack to spare, 0.3 ns in the trial, because the spare's clock may arrive
later than its neighbours'. A fix that uses a spare flip-flop adds one
clock sink to a leaf of its domain. The flip-flop stays outside the scan
chains, because a chain is stitched by location before the trees are
built, so its faults are not tested by scan.

``make spare-trial`` makes such a change on a copy of the routed layout in
``build/spare_trial`` (``flow/spare_trial.tcl``). It wires one spare of
each kind into nets of its domain without changing the function, and is
not released. The trial given here was made on the layout of run 71 of
release 8.0. The flip-flops that it connects are given in the table below.
The clock wire is the growth of the leaf net's half perimeter.

========================  =======  ======================================================
Spare flip-flop           Pin      Net
========================  =======  ======================================================
``spare_r1c11_flop_smp``  CLK      ``clknet_leaf_275__2338_``, 81.4 um
``spare_r1c11_flop_smp``  RESET_B  ``net16559``
``spare_r1c11_flop_smp``  D        ``net17280``
``spare_r2c08_flop_cal``  CLK      ``clknet_leaf_26__2335_``, 0.0 um
``spare_r2c08_flop_cal``  RESET_B  ``net17216``
``spare_r2c08_flop_cal``  D        ``u_clk_rst.u_cal_reset_sync.meta``
``spare_r3c00_flop_reg``  CLK      ``clknet_leaf_1__2333_``, 7.6 um
``spare_r3c00_flop_reg``  RESET_B  ``net10125``
``spare_r3c00_flop_reg``  D        ``u_regs._1214_``
========================  =======  ======================================================

The other spares of the trial and its result are given in the table below.

============================  ==================================================================
Item                          Result
============================  ==================================================================
Inputs on nets                nand_0, nor_0 and andor of r2c08 on cal nets, mux of r3c00 on
                              reg nets, xor of r1c11 on nets of lane 5
In series                     buf of r1c11 into lane 5's ``term[2][11]``, inv_0 and inv_1
                              of r2c08 into the CORDIC's net ``_1069_``
Nets routed again             35
Incremental global route      2.4 s
Detailed route                2.8 s
Router violations             0 at the start, 0 after
Antenna violations (nets)     0 at the start, 0 after
Flow timing                   Within 1 ps before and after the change, in both modes at
                              both corners
Sign-off frozen check         Pass, 8 of 8 items, no cell added, removed, resized or moved
Sign-off routing and antenna  Pass, 6 of 6 and 1 of 1 items
============================  ==================================================================

The sign-off figures of the table come from the frozen, routing and antenna
checks of the sign-off command on the trial layout of run 71 (``make
spare-trial-signoff``). The frozen check found no change to the base
layers, the placement, the pins and their order, the outline, the ports or
the clock tree, whose exception allows three changes for the spare
flip-flops. It counts 35 nets routed again, as many as the trial routed.
On the trial layout of run 67 of release 7.0 it counted 36 against 35, and
the other net was not identified. The run gives SIGNOFF PARTIAL with three
checks passed, as it runs no other check.


11 Open and unchecked items
===========================

A release is signed off when ``make signoff`` from a clean checkout of the
release commit gives SIGNOFF PASS with every own check passing, and the
sign-off command with its release bars gives SIGNOFF PASS. The runs of
release 8.0 from a clean checkout of its release candidate, commit
``2b146e3`` (runs 73 and 74, Taimen-HDC run records), are given in the table
below beside those of release 7.0 from its release commit ``beffeec``.

===  =======================================  ===========  ===========  =============
Run  Command                                  Time         Peak memory  Verdict
===  =======================================  ===========  ===========  =============
73   ``make signoff``, release 8.0            2,219 s      14.2 GB      SIGNOFF PASS
74   Sign-off command, release run, 8.0       1,430 s      14.1 GB      FAIL, mutants
69   ``make signoff``, release 7.0            2,760 s      14.0 GB      SIGNOFF PASS
70   Sign-off command, release run, 7.0       1,893 s      14.1 GB      FAIL, mutants
===  =======================================  ===========  ===========  =============

Run 73 gave SIGNOFF PASS with the goals and the record, and every own check
passed. Release 8.0 is not signed off under the release bars, because run 74
failed on the mutants bar at the ports alone, with the other 29 checks
passing, as run 70 did for release 7.0. At the ports the main bench alone
caught 25 of 30 mutants over all modules, against the bar of 26 (85%), and
17 of 20 in control, which meets its bar of 70%.

The figures of the checks that bear on the release bars are given in the
table below, those of release 8.0 from run 72.

========  ===================================  ===================================
Check     Release 8.0 (run 72)                 Release 7.0 (run 68)
========  ===================================  ===================================
bench     11 of 11 runs, samples_per_cycle 8,  11 of 11 runs, samples_per_cycle 8,
          iteration_cycles 9,880,              iteration_cycles 9,880,
          latency_cycles 8,                    latency_cycles 8,
          reapply_cycles 21,                   reapply_cycles 21,
          stop_run_cycles 43,134               stop_run_cycles 43,134
gatesim   22 of 22, the eleven runs on the     22 of 22, the eleven runs on the
          synthesized and on the routed        synthesized and on the routed
          netlist, each from four start        netlist, each from four start
          states                               states
coverage  98.20% of lines (1,306 of 1,330),    98.19% of lines (1,301 of 1,325),
          97.27% of branches (570 of 586)      97.26% of branches (569 of 585)
mutants   28 of 30 over all modules and 17 of  28 of 30 over all modules and 17 of
          20 in control with both tops, 25 of  20 in control with both tops, 25 of
          30 and 17 of 20 by the main bench    30 and 17 of 20 by the main bench
          alone. Proved equivalent 16 and      alone. Proved equivalent 16 and
          103. Survivors 5 and 22 over all     103. Survivors 5 and 22 over all
          modules, 96, 97 and 104 in control   modules, 96, 97 and 104 in control
power     71.57 mW at the typical corner on    72.42 mW at the typical corner on
          the workload run                     the workload run
ir        VDD 0.148%, VSS 0.150%               VDD 0.140%, VSS 0.119%
          (section 3.3)
layout    DRC 0, LVS pass, router violations   DRC 0, LVS pass, router violations
          0, antenna pass                      0, antenna pass
cells     110,925 at synthesis (106,868        110,634 at synthesis (106,601
          logic, 13,483 registers), 128,198    logic, 13,483 registers), 127,805
          placed, 1,934,021.6 um\ :sup:`2`,    placed, 1,941,021.5 um\ :sup:`2`,
          65.27% of the core                   65.41% of the core
wiring    6,374,853 um (Metal1 112,979,        6,614,572 um (Metal1 111,164,
          Metal2 1,497,095, Metal3             Metal2 1,518,194, Metal3
          2,142,932, Metal4 1,510,031,         2,200,985, Metal4 1,564,592,
          Metal5 1,111,816), 957,442 vias      Metal5 1,219,638), 961,450 vias
goals     All seven, latency margin 2 cycles,  All seven, latency margin 2 cycles,
          die area 5,016,834 um\ :sup:`2`      die area 5,016,834 um\ :sup:`2`
          against the goal of                  against the goal of
          5,030,000 um\ :sup:`2`, power        5,030,000 um\ :sup:`2`, power
          71.57 mW against the goal of 80 mW   72.42 mW against the goal of 80 mW
========  ===================================  ===================================

In run 72, as in release 7.0, mutants 14, 18 and 23 were caught by the
internal top alone. Survivor 5 holds word_second at 1 in the load condition
of first_im. It changes no output, because first_im is read only in the
cycle after the edge that loads it. Survivor 22 is left without effect by
the divider count bound that ``make check-solver-count`` proves, which run
73 proved on release 8.0. The command's bounded proofs ended on both
without a verdict, so both stayed in the draw as survivors.

The items that are open or unchecked are given in the table below.

============================  ===================================  ============================================
Item                          Release 8.0                          Note
============================  ===================================  ============================================
Mutants at the release bar    Not met (run 74): the main bench     Not met at ``ORDER`` = 4 in releases 5.0
                              caught 25 of 30 at the ports,        to 8.0. The main bench misses survivors 5
                              against the bar of 26                and 22, which change no output, and
                                                                   mutants 14, 18 and 23, which change no
                                                                   port. The sign-off pending list holds
                                                                   this as a fault of the proof bound (row
                                                                   taimen_hdc:mutants:all).
Equivalence with the RTL      11,993 of 13,485 registers' next     The other 1,492 rest on 64 random runs of
                              states proved by the sign-off in     20,000 cycles, which found no difference.
                              run 72. ``make equivalence``         The routed netlist is proved equal to the
                              proved the netlist in run 73         synthesized one at every register. The
                                                                   spare flip-flops are listed without a
                                                                   partner and do not fail the check
                                                                   (Taimen-HDC design review, section 2).
                                                                   ``make equivalence`` proves the
                                                                   synthesized netlist equal to the RTL with
                                                                   scan_en at 0 and the registers not paired
                                                                   one to one.
Spare trial at sign-off       Frozen 8 of 8, routing 6 of 6 and    The frozen check of section 10.3, on the
                              antenna 1 of 1 items passed on the   trial layout. It counts 35 nets routed
                              trial layout of run 71               again, as many as the trial routed with
                                                                   no router or antenna violation. On the
                                                                   trial layout of release 7.0 it counted
                                                                   one more, which was not identified.
Extra DRC rules of the kit    Not run                              Left out (``[decks] extra_rules = false``),
                                                                   as the sign-off command does at a release
                                                                   of over 10,000 cells. The main, back-end
                                                                   and well rules passed (590 rules in
                                                                   run 72, as in release 7.0).
DRC density rules             Not checked
SRAMs in DRC and LVS          Black boxes                          The kit's SRAM layouts are not checked
                                                                   inside.
IR drop along the straps      Not measured                         The block figure holds every pin shape at
                                                                   the supply (section 3.3).
Phase tolerance               Measured in run 73, not at sign-off  The limits of section 4.3 come from the
                                                                   PDK's Liberty and the flow's extraction,
                                                                   and are not timed with sign-off's views.
Parasitics at each corner     One nominal SPEF                     The kit's extraction rules hold one model
                                                                   (section 9.1).
Stand-alone SDCs              For this netlist only                Port delays are given against one register
                                                                   clock pin of each clock (section 9.1).
Size                          ``ORDER`` = 4                        Kept from release 3.0, where it was the
                                                                   legal value whose synthesized size,
                                                                   119,484 cells, was nearest the planned
                                                                   115,000. Release 8.0 has 110,925 cells at
                                                                   synthesis by the sign-off's count (run
                                                                   72), and release 7.0 had 110,634.
                                                                   ``ORDER`` = 6 is not legal, because its
                                                                   clock-stop run takes 65,030 sample cycles
                                                                   against 50,000 (Taimen-HDC design review,
                                                                   finding G1).
============================  ===================================  ============================================
