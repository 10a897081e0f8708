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

These notes describe release 5.0. It has the RTL, the synthesized netlist,
the ports, the register map, the modes, the clocks and the port budgets of
release 4.0 (commit ``27b3bdf``), and the function at every port is that of
release 4.0. The block is laid out again on an outline derived from the
gated netlist, 2,823.84 um x 1,776.60 um against the 2,857.44 um x
1,799.28 um that release 4.0 kept from release 3.0, and the floorplan is
redesigned for that die (Taimen-HDC specification, section 13). The bands,
the capture macro row, the bins and terms macros and the register pins
follow the new die, and the supply straps lie symmetrically in the core.

For the chip the outline, the pin positions and the supply straps change,
while the ports, their edges, layers and order do not. The chip floorplan
must therefore change, and every view of release 4.0 must be replaced by
the views of release 5.0.

1.1 What software and the chip see
----------------------------------

Each lane has ``ORDER`` - 1 coefficients, c\ :sub:`2` to c\ :sub:`ORDER`, so
a set holds 8 x 3 = 24 coefficients. Software sees no difference between
releases 4.0 and 5.0. The register map is unchanged and REVISION stays 0x01,
so the ID register reads the same value in both releases and software cannot
tell them apart. The items that software and the ports see are given in the
table below, after the Taimen-HDC interface document, sections 6.1, 6.2
and 8, with the bench figures of runs 53 and 44.

=============================  ==============================  ==============================
Item                           Release 5.0                     Release 4.0
=============================  ==============================  ==============================
ID register (0x000)            0x48440104, ORDER field 4       0x48440104, ORDER field 4
Coefficients a lane            3, c\ :sub:`2` to c\ :sub:`4`   3, c\ :sub:`2` to c\ :sub:`4`
Coefficients a set             24                              24
COEF_SHADOW[l][k]              0x100 + 32 l + 0x0, 0x4, 0x8    0x100 + 32 l + 0x0, 0x4, 0x8
COEF_ACTIVE[l][k]              0x200 + 32 l + 0x0, 0x4, 0x8    0x200 + 32 l + 0x0, 0x4, 0x8
Unmapped in each lane's slot   0xC to 0x1C                     0xC to 0x1C
Input edge E to cor_data       after edge E + 7                after edge E + 7
Latency on the bench           8 sample cycles (run 53)        8 sample cycles (run 44)
Calibration iteration          9,880 calibration cycles        9,880 calibration cycles
Clock-stop run                 43,134 sample cycles            43,134 sample cycles
Longest reapply                21 sample cycles                21 sample cycles
=============================  ==============================  ==============================

Software must take the number of coefficients per lane from the ORDER field
and write all of them before a software commit. A driver written for
release 2.0 writes only c\ :sub:`2` and c\ :sub:`3`, so its commit applies
whatever COEF_SHADOW holds for c\ :sub:`4` (0 after a register reset), and
it cannot save or restore a calibrated c\ :sub:`4`. Unmapped offsets read 0
and ignore writes. The latency of 8 sample cycles, from driving adc_data to
sampling cor_data, is within the limit of 2 ``ORDER`` + 2.

1.2 Source of the figures
-------------------------

The figures of release 5.0 come from two runs (Taimen-HDC run records, runs
52 and 53). Run 52, ``make eco gds`` at 8 threads in ``build/flow/main``,
gives the layout, and the own checks of section 10 were run on it. The
hand-off views, their read-back, the phase tolerance and the scan shift
check were made afterwards from the layout of run 52, which was not rebuilt,
with ``make handoff-views``, ``make handoff-readback``, ``make
phase-tolerance`` and ``make scan-shift`` at 4 threads. Run 53, the sign-off
command with ``--record`` on the layout of run 52, gives the sign-off
figures: slack, clock arrival, power, IR drop, bench, coverage and mutants.
Runs 54 and 55, ``make signoff`` and the release run of the sign-off command
from a clean checkout of the release commit, are given in section 10. The
release 4.0 figures given for comparison come from runs 43 and 44, the
layout and the recorded sign-off of release 4.0.


2 Outline and pins
==================

2.1 Changes against release 4.0
-------------------------------

The chip floorplan must change for release 5.0. The die is 33.60 um narrower
and 22.68 um lower than that of release 4.0, and the pins and the supply
straps have moved with it. The pins keep their names, directions, edges,
layers and shapes, and their order along each edge (Taimen-HDC interface
document, section 3). The south lane groups are centred in slices of
352.98 um, an eighth of the new width, so they lie between 2.40 um (lane 0)
and 31.20 um (lane 7) further west, and the sample clock pins move 16.80 um
west. On the west edge the register interface moves 22.68 um south with the
north edge, and the other three groups keep their y positions. The west and
east edges carry as many TopMetal2 strap ends as before, but every strap
lies 6.04 um lower (section 3.1).

The hand-off LEF of release 5.0 has the class and symmetry of release 4.0,
and its pins have the names, directions and layers of release 4.0. Their
antenna figures follow the new wiring, so the chip's antenna check must read
the LEF of release 5.0. The outline and pins of both releases are given in
the table below, those of release 5.0 from the DEF of run 52 and the
hand-off LEF made from it. Pin positions are the centres of the pin shapes.

======================================  ================================  ================================
Item                                    Release 5.0 (run 52)              Release 4.0 (run 43)
======================================  ================================  ================================
Die                                     2,823.84 um x 1,776.60 um         2,857.44 um x 1,799.28 um
Core, x                                 10.08 um to 2,813.76 um           10.08 um to 2,847.36 um
Core, y                                 11.34 um to 1,765.26 um           11.34 um to 1,787.94 um
LEF class and SIZE                      BLOCK, 2823.84 BY 1776.6          BLOCK, 2857.44 BY 1799.28
LEF pins                                378 (376 signal, VDD, VSS)        378 (376 signal, VDD, VSS)
South, lane 0, x                        27.36 um to 325.44 um             29.76 um to 327.84 um
South, lane 1, x                        380.64 um to 678.72 um            386.88 um to 684.96 um
South, lane 2, x                        733.44 um to 1,031.52 um          744.0 um to 1,042.08 um
South, lane 3, x                        1,086.24 um to 1,384.32 um        1,101.12 um to 1,399.2 um
South, smp_clk to cor_valid, x          1,401.12 um to 1,423.20 um        1,417.92 um to 1,440.0 um
South, lane 4, x                        1,439.52 um to 1,737.60 um        1,458.24 um to 1,756.32 um
South, lane 5, x                        1,792.32 um to 2,090.40 um        1,815.36 um to 2,113.44 um
South, lane 6, x                        2,145.12 um to 2,443.20 um        2,172.48 um to 2,470.56 um
South, lane 7, x                        2,498.40 um to 2,796.48 um        2,529.6 um to 2,827.68 um
West, register interface, y             1,732.50 um to 1,278.90 um        1,755.18 um to 1,301.58 um
West, cal_stop_req to cal_stop_ack, y   798.84 um to 782.04 um            798.84 um to 782.04 um
West, scan pins, y                      567.84 um to 429.24 um            567.84 um to 429.24 um
West, smp_rst_n, y                      239.82 um                         239.82 um
Strap ends on each of west and east     VDD 23, VSS 24                    VDD 23, VSS 24
Lowest strap, y                         VSS, 17.80 um to 20.00 um         VSS, 23.84 um to 26.04 um
Highest strap, y                        VSS, 1,756.60 um to 1,758.80 um   VSS, 1,762.64 um to 1,764.84 um
Pin order along each edge               Taimen-HDC interface document,    Taimen-HDC interface document,
                                        section 3                         section 3
Pin layers                              Metal2 south, Metal3 west,        Metal2 south, Metal3 west,
                                        TopMetal2 supply                  TopMetal2 supply
Signal pin shape                        0.2 um x 0.72 um on the die edge  0.2 um x 0.72 um on the die edge
Antenna figures of the LEF pins         From the wiring of run 52         From the wiring of run 43
======================================  ================================  ================================

The pitch within each group is 11.04 um on the south edge and 4.2 um on the
west edge. Each lane group is centred, to within 0.21 um, in its lane's
352.98 um slice, every south pin centre lies on the 0.48 um track grid and
every west pin centre on the 0.42 um grid. The sample clock group lies
16.80 um east of the last pin of lane 3 and 16.32 um west of the first pin
of lane 4, against 18.72 um and 18.24 um in release 4.0 (Taimen-HDC
specification, section 13.4).

2.2 Outline
-----------

The outline of run 52, from its layout, is given in the table below. The
core is 5,841 sites of 0.48 um by 464 rows of 3.78 um, and its margins are
whole sites and rows, 10.08 um at the west and east edges and 11.34 um at
the south and north edges, as in release 4.0. The abstract row is that of
the hand-off LEF made from the layout of run 52.

===========  ======================================================
Item         Value
===========  ======================================================
Die          2,823.84 um x 1,776.60 um (5,016,834.1 um\ :sup:`2`),
             origin at the south-west corner
Core         x 10.08 um to 2,813.76 um, y 11.34 um to 1,765.26 um
             (2,803.68 um x 1,753.92 um)
Abstract     LEF class BLOCK, no symmetry declared
===========  ======================================================

The die area is 2.4% below the 5,141,334.6 um\ :sup:`2` of release 4.0. On
this outline the starting utilization is 61.94%, within the 62% +/- 1 point
of the floorplan target, where release 4.0 had 60.42% (``make
check-utilization``, run 52).

The block is placed in R0, with its south edge facing the converter and the
down-converter. The south pins follow those blocks' lane and bit order from
west to east, so a mirrored placement would reverse it.

2.3 Pin sides
-------------

The signal pins of run 52 lie on two edges, as given in the table below.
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

What the layout of run 52 leaves at each edge is given in the table below.
The margins hold no cells.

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

The block has one supply pair, VDD and VSS. Its supply pins in the hand-off
LEF made from the layout of run 52 are given in the table below. Each strap
runs the full die width and is a pin at both ends, and the VDD and VSS
straps alternate every 37.8 um. The LEF holds 69 VDD and 72 VSS shapes,
three to each strap. There are as many straps as in release 4.0, and each
lies 6.04 um lower, so the chip's straps must be moved to meet them.

====  =========  ======  ======================  ======================  ======  =======
Net   Layer      Straps  Lowest strap, y (um)    Highest strap, y (um)   Width   Pitch
====  =========  ======  ======================  ======================  ======  =======
VDD   TopMetal2  23      55.60 to 57.80          1,718.80 to 1,721.00    2.2 um  75.6 um
VSS   TopMetal2  24      17.80 to 20.00          1,756.60 to 1,758.80    2.2 um  75.6 um
====  =========  ======  ======================  ======================  ======  =======

The grid inside the block, as the flow settings build it, is given in the
table below. Widths and pitches are those of release 4.0, but the straps now
lie symmetrically in the core, where release 4.0 placed the first of each
layer 13.6 um from the core edge. In the DEF of run 52 the outermost of the
74 TopMetal1 straps have their centres 22.14 um inside the west and east
core edges, and the outermost of the 47 TopMetal2 straps 7.56 um inside the
south and north core edges.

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
IR checks of run 53, which take their activity from the workload run of the
testbench. The power was 71.94 mW on that run at the typical corner, 1.4%
below the 72.99 mW of release 4.0 (run 44) and within the sign-off goal of
80 mW. The power of each kind of cell, as the power check reports it, is
given in the table below.

=====================  ====================  ====================
Cells                  Release 5.0 (run 53)  Release 4.0 (run 44)
=====================  ====================  ====================
Clock network          11.61 mW              11.72 mW
Sequential             37.05 mW              37.13 mW
Combinational          22.68 mW              23.53 mW
Macros                 0.61 mW               0.61 mW
Total                  71.94 mW              72.99 mW
=====================  ====================  ====================

The drop was computed at the power of run 53 with every TopMetal2 pin shape
held at the supply, 69 for VDD and 72 for VSS. The block's own static drop
and the share that remains for the chip are given in the table below. The
chip's share is rounded down. The block's drop is below that of release 4.0
(0.140% on VDD and 0.126% on VSS in run 44), so the chip's share is the same
on VDD and 0.01 point larger on VSS.

====  =======================  ============  ======================
Net   Block, run 53            Limit         Left for the chip
====  =======================  ============  ======================
VDD   0.135% (1.61 mV)         3% (36 mV)    2.86% (34.3 mV)
VSS   0.118% (1.41 mV)         3% (36 mV)    2.88% (34.5 mV)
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
the table below for run 52, from the clock-tree check (``make
check-clock-tree``). The arrivals are late arrivals of the rising edge on
extracted wires, with the 5% derates. The sinks are all clock pins of the
tree, with the macro clock pins among them in parentheses. The limits are
2.7 ns of insertion, and 0.5 ns of skew on smp_clk and 0.7 ns on the
others. The check does not run at the typical corner.

========  ======  ======  ============  =============  ===========  =========
Clock     Mode    Corner  Sinks         Earliest (ns)  Latest (ns)  Skew (ns)
========  ======  ======  ============  =============  ===========  =========
smp_clk   func    slow    3,792 (7)     1.306          1.560        0.255
smp_clk   func    fast    3,792 (7)     0.569          0.667        0.098
cal_clk   func    slow    8,696 (9)     2.017          2.308        0.291
cal_clk   func    fast    8,696 (9)     0.876          1.005        0.130
reg_clk   func    slow    1,010         1.597          1.668        0.072
reg_clk   func    fast    1,010         0.686          0.718        0.032
scan_clk  shift   slow    13,498 (16)   2.096          2.406        0.310
scan_clk  shift   fast    13,498 (16)   0.910          1.052        0.141
========  ======  ======  ============  =============  ===========  =========

Every tree meets both limits at both corners. The sinks are those of
release 4.0, and every tree is shorter at slow than in run 43, where smp_clk
ended at 1.640 ns, cal_clk at 2.454 ns, reg_clk at 1.686 ns and scan_clk at
2.567 ns. The longest, scan_clk at 2.406 ns, keeps 0.29 ns of the insertion
limit against 0.13 ns in release 4.0. The skew of smp_clk falls from
0.367 ns to 0.255 ns and that of scan_clk from 0.449 ns to 0.310 ns. The
skew of cal_clk is larger than in release 4.0, 0.291 ns against 0.284 ns at
slow and 0.130 ns against 0.119 ns at fast, and so is that of reg_clk at
fast, 0.032 ns against 0.031 ns. The skew of smp_clk, at half its limit,
still comes closest.

Each root mux is placed beside the pin of its functional clock. scan_clk
enters beside cal_clk and drives the cal root mux directly, and a buffered
feed from its pin reaches the reg and smp root muxes and is balanced to
their trees on the routed layout, in run 52 by one sg13g2_buf_8 before the
reg root mux. As in release 4.0 the reg tree starts with no delay cell
(Taimen-HDC specification, section 9.1). It ends 0.64 ns before the cal
tree at slow, against 0.77 ns in release 4.0, and the timing of the paths
between the two clocks includes that offset (section 4.3).

The mean clock arrival at the registers, from which the port budgets of
section 5 count, is given in the table below for run 53 at all three
corners, as the sign-off clocks check reports it. It is computed apart from
the table above, which takes the late arrival, so the two do not compare
exactly.

========  ======  ===============  =============  ===============
Clock     Mode    Slow (ns)        Typical (ns)   Fast (ns)
========  ======  ===============  =============  ===============
smp_clk   func    1.475            0.934          0.631
cal_clk   func    2.210            1.403          0.941
reg_clk   func    1.611            1.013          0.674
scan_clk  shift   2.289            1.451          0.981
========  ======  ===============  =============  ===============

Every mean arrival is earlier than in release 4.0 (run 44) at every corner,
at slow by 0.07 ns on smp_clk, 0.15 ns on cal_clk, 0.05 ns on reg_clk and
0.13 ns on scan_clk. The largest difference between the clock arrival at a
port register and that mean, from the same check of run 53, is given in the
table below in ns. No port register exceeds its limit, and every difference
is smaller than in release 4.0. smp_clk and reg_clk have as many port
registers as in release 4.0, and scan_clk has 791 against 793.

========  ======  ==============  =====  =======  =====  =====
Clock     Mode    Port registers  Slow   Typical  Fast   Limit
========  ======  ==============  =====  =======  =====  =====
smp_clk   func    225             0.056  0.030    0.016  0.5
reg_clk   func    534             0.026  0.023    0.022  0.6
scan_clk  shift   791             0.056  0.041    0.040  1.2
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
it. The limits on the layout of run 52 are given in the table below.

======  ==========  ===========  ===============================================
Corner  reg_clk     reg_clk      Binding check
        late (ns)   early (ns)
======  ==========  ===========  ===============================================
slow    1.097       0.587        hold, cal_clk to reg_clk (late) and reg_clk to
                                 cal_clk (early)
fast    0.412       0.184        hold, as at slow
======  ==========  ===========  ===============================================

reg_clk may therefore reach its pin up to 0.41 ns after cal_clk or up to
0.18 ns before it. This is less than in release 4.0 on both sides, where
the limits were 0.52 ns and 0.22 ns (run 43), so the chip must align the two
clocks more closely. At the fast corner the binding paths are
u_cal_ctrl.cal_abort_event to u_regs.u_cal_abort_sync.meta (late) and
u_coef_store.store[279] to u_solver.staging[279] (early). The first ends in
a synchronizer, but because the two clocks are timed as synchronous, its
hold check binds all the same. The check reads the PDK's Liberty, while
sign-off reads the platform's copy and its own extraction. On release 5.0
the limits were not timed again with sign-off's views.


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

The worst slack of run 53 in each mode and corner, from the slack reports
of the sign-off on its own extraction with 5% derates, is given in the
table below in ns. Output setup and hold are the paths to the output pins.
In shift the resets are held inactive, and no recovery or removal path is
timed.

======  ===============  ========  =======  ============  ===========  ========  =======
Mode    Corner           Setup     Hold     Output setup  Output hold  Recovery  Removal
======  ===============  ========  =======  ============  ===========  ========  =======
func    slow_1p08V_125C  +0.410    +0.299   +1.923        +0.847       +0.641    +1.050
func    typ_1p20V_25C    +1.907    +0.142   +2.770        +0.477       +1.929    +0.609
func    fast_1p32V_m40C  +2.617    +0.042   +3.250        +0.281       +2.621    +0.382
shift   slow_1p08V_125C  +20.188   +0.377   +24.720       +0.827
shift   typ_1p20V_25C    +22.894   +0.220   +25.573       +0.496
shift   fast_1p32V_m40C  +24.391   +0.124   +26.055       +0.294
======  ===============  ========  =======  ============  ===========  ========  =======

At slow the worst setup path now lies inside the solver, from
u_solver.update_coef[1] to u_solver.staging[138], and the cal_stop_req input
to its synchronizer, u_cal_ctrl.u_sync_stop.meta, which limited every corner
in release 4.0, keeps +0.653 ns. At typical and fast that input is still the
worst path. The capture reads keep at least +2.190 ns at slow (B_DOUT[0] of
capture macro 6 to u_capture_rd.rd_word[192]), against +2.092 ns in release
4.0.

Setup in func, hold at slow and typical, removal and every slack in shift
improve on release 4.0 (run 44). Recovery, output setup and output hold are
worse at every corner, and so is hold at fast. The worst recovery path runs
from reg_rst_n to u_clk_rst.u_cal_reg_event.held at every corner, under the
4.0 ns bound of section 5.2, and keeps +0.641 ns at slow against +1.288 ns.
The reset enters at the north end of the west edge and crosses the die
through 22 buffers and a gate to the event synchronizers beside the sample
clock entry, where it arrives at 3.149 ns. At slow, output setup
(cal_stop_ack) keeps +1.923 ns against +2.234 ns, and output hold
(cor_data) keeps +0.847 ns against +0.910 ns. The hold slack at fast falls
from +0.048 ns to +0.042 ns, on the path from
u_capture_wr.mem_wr_data[161] to A_DIN[1] of capture macro 5.

The sign-off timed 56,227 endpoints, of which 1,886 fall under the 20
exceptions of section 5.2. Its electrical check found no pin over its slew,
capacitance or fanout limit at any corner in either mode.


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
cycle. The release of each domain in run 52 is given in the table below,
from the reset release check (``make check-reset-release``) at the slow
corner on extracted wires. Latest is the latest arrival of the release at a
reset pin of the domain.

============================  ========  ======  ==========  ===========  ============
Synchronizer                  Clock     Period  Reset pins  Latest (ns)  Recovery (ns)
============================  ========  ======  ==========  ===========  ============
u_clk_rst.u_smp_reset_sync    smp_clk   8.0     35          3.061        +5.879
u_clk_rst.u_cal_reset_sync    cal_clk   10.0    346         6.359        +5.165
u_clk_rst.u_reg_reset_sync    reg_clk   20.0    934         7.170        +13.431
============================  ========  ======  ==========  ===========  ============

Every release arrives earlier than in release 4.0 (run 43), the smp release
at 3.061 ns against 4.163 ns, the cal release at 6.359 ns against 6.902 ns
and the reg release at 7.170 ns against 8.793 ns. The cal release still
comes closest to its period. As in release 4.0, the cal synchronizer and its
test-mode gate are fixed at the centre of their 346 reset pins, and the
reset nets are buffered afresh by electrical repair. The sign-off recovery
and removal slack at every corner is given in section 5.3.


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
5. cal_stop_ack falls, and calibration resumes or aborts.

A new request may be raised only after cal_stop_ack has fallen. cal_stop_ack
comes from a cal_clk register, and the power manager must synchronize it.
In idle with the capture writer idle, cal_stop_ack rises at the third
cal_clk edge after cal_stop_req rises, and it always falls at the third edge
after cal_stop_req falls (the fourth when the change meets the setup window
of an edge). The worst case from request to acknowledge is a capture with
the measurement that follows it, because the end of a capture is not a stop
point. At ``ORDER`` = 4 this is about 560 + 6,238 calibration cycles
(Taimen-HDC specification, sections 6.3 and 12). Every calibration clock
gate is closed while cal_stop_ack is 1.

7.3 Reapply and stop-and-restart results
----------------------------------------

The reapply time is measured from the first sample edge after a restart or
a sample reset to the first valid output from the latest committed set, and
the limit is 64 sample cycles. The clock_stop run stops and restarts both
stoppable clocks and resets each domain alone, mid-capture and mid-solve.
The sign-off runs every bench run on the RTL, and again on the synthesized
and on the routed netlist from four start states each (all ones and three
random). The results of run 53 are given in the table below, where the last
column counts the eleven bench runs, the bin175 and large_start runs
included. The netlist runs are zero-delay simulations, and timing is
covered by section 5.3.

===================  ============  ============  ==============  ===============  ==========
Build                clock_stop    Start states  reapply_cycles  stop_run_cycles  Bench runs
===================  ============  ============  ==============  ===============  ==========
RTL                  BENCH PASS    one           21              43,134           11 of 11
Synthesized netlist  BENCH PASS    four          21              43,134           11 of 11
Routed netlist       BENCH PASS    four          21              43,134           11 of 11
===================  ============  ============  ==============  ===============  ==========

stop_run_cycles is the length of the clock_stop run in sample cycles, and
its limit is 50,000. The run is 43,134 cycles long and the longest reapply
is 21 cycles, as in release 4.0. Every run passed in every build and from
every start state, the workload run included.

The four-state runs of the routed netlist (``make four-state-netlist``),
which start from all unknowns with every reset at its minimum length, were
not run on the layout of run 52. In release 4.0 the routed netlist of run 43
passed the clock_stop, calibration and resets runs at seeds 1, 2 and 3.
``make signoff`` runs them on the layout of release 5.0 (run 54,
which passed them at seeds 1, 2 and 3).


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
from scan_in[i] to scan_out[i], and no chain inverts. The chains of run 52,
from the scan stitching stage, are given in the table below beside the
lengths of release 4.0 (run 43). As in release 4.0 there are ten cal
chains (0 to 9), the reg chain 10 and five smp chains (11 to 15). The
chains are stitched by location on the new layout, and chains 0, 1, 2, 12
and 15 have new lengths, so scan patterns made for release 4.0 do not apply
to release 5.0. The scan shift check (``make scan-shift``) traced the same
16 chains on the routed netlist of run 52, with all 13,482 scan flip-flops.

=====  ======  =======  ============  ===========  ============
Chain  Domain  Length   Length (4.0)  Input        Output
=====  ======  =======  ============  ===========  ============
0      cal     877      876           scan_in[0]   scan_out[0]
1      cal     869      871           scan_in[1]   scan_out[1]
2      cal     869      868           scan_in[2]   scan_out[2]
3      cal     867      867           scan_in[3]   scan_out[3]
4      cal     868      868           scan_in[4]   scan_out[4]
5      cal     867      867           scan_in[5]   scan_out[5]
6      cal     867      867           scan_in[6]   scan_out[6]
7      cal     868      868           scan_in[7]   scan_out[7]
8      cal     867      867           scan_in[8]   scan_out[8]
9      cal     868      868           scan_in[9]   scan_out[9]
10     reg     1,010    1,010         scan_in[10]  scan_out[10]
11     smp     757      757           scan_in[11]  scan_out[11]
12     smp     756      757           scan_in[12]  scan_out[12]
13     smp     756      756           scan_in[13]  scan_out[13]
14     smp     756      756           scan_in[14]  scan_out[14]
15     smp     760      759           scan_in[15]  scan_out[15]
Total          13,482   13,482
=====  ======  =======  ============  ===========  ============

The shift results in the table below come from the scan shift simulation
of the routed netlist of run 52, with seed 1. Each case shifts twice the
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
Netlist                 taimen_hdc.v                  Routed netlist without supply pins
Netlist with supplies   taimen_hdc_power.v            Routed netlist with VDD and VSS pins
Parasitics              taimen_hdc.spef               The flow's extraction of the routed layout,
                                                      one nominal file for every corner
Layout database         taimen_hdc.def                Routed DEF
Constraints             taimen_hdc_func.sdc,          func and shift, standing alone without the
                        taimen_hdc_shift.sdc          sign-off helper that the project's SDCs
                                                      source, generated from them on the final
                                                      layout
======================  ============================  =============================================

Each timing model is written in a session of its own, because with two
corners loaded the fast model takes the slow corner's clock latency and
clock-to-output, which would hide hold misses in the chip. The models are
written without the SDC's input drivers, so that the chip's own drivers are
counted once. ``make handoff`` ends by reading its views back, the abstract
and the timing models into the placer, and the netlist, parasitics and
constraints into the static timer at each corner and mode.

The kit's extraction rules hold one nominal model, so one SPEF serves every
corner. The sign-off scales its capacitance by 1.12 for maximum RC and by
0.88 for minimum RC. The stand-alone SDCs give each port delay against
one register clock pin of its clock (``-reference_pin``), the pin whose
arrival is nearest the mean clock arrival, so they hold for this netlist
only. They are generated in a timer session that loads the three corners,
and the same session times the written file against the project's SDC and
finds every endpoint's and every input port's worst slack equal. For the
views made from the layout of run 52 both stand-alone SDCs were found to
time as the project's SDCs do.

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
endpoint. The 11 input ports that no register reads are excepted. Slack is
reported, not judged, because the wires are nominal. The GDS, the DEF and
the netlist with supply pins are not read back, and the timing models cover
func mode only. ``make handoff-readback-bad`` plants a constraint that names
a port the block does not have, the project's own SDC, the slow model in
place of the fast one and a folder without views, and passes only if each
is refused.

For the views made from the layout of run 52 the read-back of the abstract
and the timing models passed, and clock to cor_valid grew from 1.001 ns
(fast) to 1.508 ns (typical) and 2.393 ns (slow), against 1.161 ns,
1.763 ns and 2.818 ns in release 4.0 (run 43). The models hold 705 arcs,
and 18 pins have none: the 11 unread inputs, the four constant response
outputs, scan_clk, scan_en and scan_mode. The six timing read-backs passed,
with the worst slack given in the table below in ns.

======  ===============  ========  =======
Mode    Corner           Setup     Hold
======  ===============  ========  =======
func    slow_1p08V_125C  +0.277    +0.245
func    typ_1p20V_25C    +1.944    +0.151
func    fast_1p32V_m40C  +2.613    +0.078
shift   slow_1p08V_125C  +20.461   +0.354
shift   typ_1p20V_25C    +22.842   +0.203
shift   fast_1p32V_m40C  +24.185   +0.117
======  ===============  ========  =======

Two figures are worse than in release 4.0 (run 43). Setup in func at slow
is +0.277 ns against +0.465 ns, and hold in func at fast is +0.078 ns
against +0.081 ns. On its own extraction the sign-off gives these checks
a slack of +0.410 ns and +0.042 ns (section 5.3). ``make
handoff-readback-bad`` refused each planted fault.

The check compares the block's place in the test top, and the LEF size with
the die, in database units. In run 28 it compared the place as text in um
and failed on a rounding of the top edge, although the block was placed as
intended (Taimen-HDC run records, runs 28 and 29). The size was compared as
text until release 5.0, whose flow settings give the height as 1776.60 um
where the LEF gives 1776.6, and that comparison failed on the views of run
52 although the LEF size equals the die.


10 Open and unchecked items
===========================

A release is signed off when ``make signoff`` from a clean checkout of the
release commit gives SIGNOFF PASS with every own check passing, and the
sign-off command with its release bars gives SIGNOFF PASS. The figures of
these notes come from runs 52 and 53. Runs 54 and 55 are ``make signoff``
and the release run of the sign-off command from a clean checkout of the
release commit ``630f8b7`` (Taimen-HDC run records, runs 54 and 55), and
their results are given in the table below.

===  =======================================  ===========  ===========  ===========
Run  Command                                  Time         Peak memory  Verdict
===  =======================================  ===========  ===========  ===========
54   ``make signoff``                         2,068 s      13.9 GB      SIGNOFF PASS
55   Sign-off command, release run            1,321 s      14.1 GB      FAIL, mutants
===  =======================================  ===========  ===========  ===========

Run 54 rebuilt the layout of run 52 byte for byte, so the figures of these
notes hold for the release, and every own check passed in it, the starting
utilization included. Run 55 failed on the mutants bar at the ports alone,
with the other 29 checks passing, so release 5.0 is not signed off under the
release bars.

In run 53 the main bench alone catches 25 of 30 mutants at the ports, one
short of the release bar of 26, as in release 4.0 (first row of the last
table below).

Run 52 is ``make eco gds`` at 8 threads in ``build/flow/main``. Every own
check that was run on its layout passed: the routed layout, floorplan,
clock tree, utilization, reset release and latency checks, the scan shift,
the phase tolerance and the hand-off views with their read-back. The
utilization check, which failed at release 4.0, passes with a starting
utilization of 61.94% against 62% +/- 1 point, and the placed and routed
layouts are at 63.31% and 64.61%. The hand-off read-back passed once the
LEF size was compared with the die in database units (section 9.2). ``make
equivalence`` and ``make four-state-netlist`` were not run on this layout,
nor were the own checks that read only the RTL (four-state, random starts,
accumulator start, solver count and coefficient copies). ``make signoff``
runs them all in run 54. Run 53 is the sign-off command
with ``--record`` on the layout of run 52, at 8 jobs, and its last line was
as follows.

  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

The figures of the checks that bear on the release bars, from run 53, are
given in the table below.

========  ======================================================================
Check     Run 53
========  ======================================================================
bench     11 of 11 runs, samples_per_cycle 8, iteration_cycles 9,880,
          latency_cycles 8, reapply_cycles 21, stop_run_cycles 43,134
gatesim   22 of 22, the eleven runs on the synthesized and on the routed
          netlist, each from four start states
coverage  98.2% of lines (1,294 of 1,318), 97.3% of branches (566 of 582)
mutants   28 of 30 over all modules and 17 of 20 in control with both
          tops, 25 of 30 and 17 of 20 by the main bench alone. Proved
          equivalent 16 and 103. Survivors 5 and 22 over all modules,
          96, 97 and 104 in control
power     71.94 mW at the typical corner on the workload run
ir        VDD 0.135%, VSS 0.118% (section 3.3)
goals     all seven, latency margin 2 cycles, die area 5,016,834 um\ :sup:`2`
          against the goal of 5,030,000 um\ :sup:`2`, power 71.94 mW
          against the goal of 80 mW
========  ======================================================================

Every figure of the table is that of release 4.0 (run 44) but the power,
which falls from 72.99 mW, the IR drop, which falls from 0.140% and 0.126%,
and the die area. Mutants 14, 18 and 23 are caught by the internal top
alone. Survivor 5 holds word_second at 1 in the load condition of first_im.
It changes no output, because first_im is read only in the cycle after the
edge that loads it. Survivor 22 is left without effect by the divider count
bound that ``make check-solver-count`` proves. The command's bounded proofs
ended on both without a verdict, so both stay in the draw as survivors.

The items that are open or unchecked are given in the table below.

============================  ===================================  ============================================
Item                          Runs 52 and 53                       Note
============================  ===================================  ============================================
Mutants at the release bar    25 of 30 at the ports by the main    Not met at ``ORDER`` = 4. The main bench
                              bench in run 53, against the bar     misses survivors 5 and 22, which change no
                              of 26                                output, and mutants 14, 18 and 23, which
                                                                   change no port. The sign-off pending list
                                                                   holds this as a fault of the proof bound
                                                                   (row taimen_hdc:mutants:all).
Equivalence with the RTL      11,993 of 13,484 registers' next     The other 1,491 rest on 64 random runs of
                              states proved in run 53              20,000 cycles, which found no difference.
                                                                   The routed netlist is proved equal to the
                                                                   synthesized one at every register.
Extra DRC rules of the kit    Not run                              Left out (``[decks] extra_rules = false``),
                                                                   as the sign-off command does at a release
                                                                   of over 10,000 cells. The main, back-end
                                                                   and well rules passed (590 rules).
DRC density rules             Not checked
SRAMs in DRC and LVS          Black boxes                          The kit's SRAM layouts are not checked
                                                                   inside.
IR drop along the straps      Not measured                         The block figure holds every pin shape at
                                                                   the supply (section 3.3).
Phase tolerance at sign-off   Not timed                            The limits of section 4.3 come from the
                                                                   PDK's Liberty and the flow's extraction.
Parasitics at each corner     One nominal SPEF                     The kit's extraction rules hold one model
                                                                   (section 9.1).
Stand-alone SDCs              For this netlist only                Port delays are given against one register
                                                                   clock pin of each clock (section 9.1).
Size                          ``ORDER`` = 4                        Kept from release 3.0, where it was the
                                                                   legal value whose synthesized size,
                                                                   119,484 cells, was nearest the planned
                                                                   115,000. Releases 4.0 and 5.0 have 110,875
                                                                   cells at synthesis. ``ORDER`` = 6 is not
                                                                   legal, because its clock-stop run takes
                                                                   65,030 sample cycles against 50,000
                                                                   (Taimen-HDC design review, finding G1).
============================  ===================================  ============================================
