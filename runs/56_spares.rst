==================================================================
Runs 56 to 64: release 6.0, spare cells on the release 5.0 outline
==================================================================

1 Cause
=======

Release 5.0 had no spare cells, so a fault found after tape-out would have
needed new base layers. Release 6.0 places clusters of spare cells for
metal-only changes on the kept outline of release 5.0, with its pins, macro
positions and straps unchanged and the RTL frozen (Taimen-HDC specification,
section 13.6). It also takes back three margins that release 5.0 gave up:
cal_clk setup through the staging hold cells, recovery of reg_rst_n and the
hold margin of the ECO. The plan was reviewed before layout (Taimen-HDC
design review, findings L1 to L8).

2 Runs
======

Every layout run in the table below is ``make eco gds`` at 8 threads on the
RTL of release 5.0, in a build folder of its own, with the flow of its row.
Runs 59 and 62 are full sign-off runs, run 62 with ``--record``.

===  ====================================================================================
Run  Change
===  ====================================================================================
56   spares stage after the power grid, 87 clusters; register-reset flags fixed by
     reg_rst_n's pin; ECO hold repair with 0.10 ns of hold uncertainty on the SRAM
     clock pins
57   no cluster over a channel mouth (89 clusters)
58   the nets of a violation left by the router drawn again first
59   tie nets named apart from their cells; full sign-off run of its layout, 8 jobs
60   store-to-staging hold delay on the store's branch, ahead of the multiplexers
61   slew repaired once more after the ECO's hold repair
62   full sign-off run of run 61's layout with ``--record``, 8 jobs
63   ``make signoff THREADS=8`` from a clean checkout of the release candidate
64   ``signoff run signoff/taimen_hdc.toml --release`` from the same checkout
===  ====================================================================================

2.1 Runs 56 to 58, the clusters and the router
-----------------------------------------------

The first layout with spares placed them at the centres of a 16 x 6 grid,
with 9 grid points dropped at the bins and terms macros. Its route-stage
global route ended one Metal3 track over in the tile at x 1,066 to 1,094 um,
y 1,109 to 1,138 um, beside cluster r2c06, which stood in the mouth of
channel 2_3, and the flow stopped before detailed routing (finding L5).
Clusters are now kept 100 um clear of the gaps between the capture macros'
halos, and may move 90 um along the rows and 40 um across them to find a
free place. Seven clusters moved, and two grid points of the top row came
back beside the terms macro (89 clusters).

Run 57 routed, but detailed routing left one Metal2 spacing fault between
two pins of capture macro 3, B_BIST_ADDR[6] and B_ADDR[7], 0.5 um apart, as
release 5.0's first layout had at macro 0 (finding K6). A route that does
not close is not cured of antennas, and 356 nets broke the antenna rule at
the route stage and 22 after the ECO (finding L4). ::

  [WARNING DRT-9910] 1 violations are left after 5 rounds; this call does not close the route.
  [INFO ANT-0002] Found 356 net violations.

Since run 58 the nets named in the router's report lose their wires and are
routed again ahead of the rest, for up to three rounds. Run 58 closed at
the route stage in one round and at the ECO in two, with no antenna
violation::

  route: round 1 draws again 2 nets with violations: net13919 net15718

2.2 Run 59, names
-----------------

The tie nets of runs 56 to 58 had their tie cells' names, which Verilog
readers refuse (finding L2). From run 59 they are named
``spare_r<row>c<column>_low_<n>``. Its layout equals run 58's otherwise.
The full sign-off run of run 59 gave SIGNOFF PASS with 30 checks passed,
setup +0.545 ns (cal_stop_req) and hold +0.089 ns, so the spares broke
none of the sign-off's structure, equivalence, timing or gate-level checks.

2.3 Runs 60 and 61, staging hold and slew
-----------------------------------------

The change was first tried on release 5.0's layout in six trial runs at 4
threads, outside the run table. Sized at 0.15 ns above the hold margin the
store-branch cells left the route-stage global route one track over near
x 1,125 um, y 1,130 um. The setup repair of the tree stage runs a hold pass
of its own, which put 411 cells back behind the multiplexers until the nets
from the multiplexers to D were closed to later repairs. At 0.10 ns with
those nets closed, 7 cells stayed behind the multiplexers of 432.

In run 60 the tree stage put 55 delay cells on the store's branch and left
10 behind the multiplexers, against 100 in run 59 and 667 in release 5.0.
Its ECO left one slew fault: a hold buffer of the ECO's repair drove 456 um
of wire into B_ADDR[6] of capture macro 0, 0.64 ns against 0.60 ns. Run 61
repairs slew once more after hold and closed clean, with the same timing.

2.4 Runs 63 and 64, the release candidate
-----------------------------------------

Run 63 is ``make signoff THREADS=8`` from a clean checkout of commit
``9651f53`` on a machine of 15 cores. It rebuilt run 61's layout byte for
byte (the DEF's SHA-256 begins ``851e06be2a7c``) in 2,190 s, at most
14.2 GB. The sign-off command passed with its goals and record::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off command and own checks passed

Every own check passed, each of them as in run 61 where both ran, and the
hand-off read-back passed for the library and for both modes at the slow,
typical and fast corners, with the spare list among the views. In the same
build the five planted-input targets that CI does not run, ``make
check-routed-bad``, ``check-clock-tree-bad``, ``handoff-readback-bad``,
``phase-tolerance-bad`` and ``scan-shift-bad``, each refused its input.

Run 64 is the release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``. It failed in 1,423 s, at
most 13.8 GB, on the mutants bar alone::

  FAIL  mutants      1 of 2 items passed, 355 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: mutants

The draw and its survivors (5, 14, 18, 22 and 23) are those of release 5.0,
and mutants 16 and 103 were proved equivalent, so the ``tool:`` row of
``signoff/pending`` still holds of the draw and stays.

2.5 CI
------

``.ci/run`` ran from a fresh clone of ``af989f5``, whose code and checks
are those of ``9651f53`` with the planted cluster of the floorplan check
added, with an empty HOME and nothing else of the project. It passed in
1,198 s, at most 6.5 GB, on 15 cores, with every planted input refused. It
passed again from a fresh clone of ``fecb2d1``, which also holds the
planted SDC of the hand-off read-back, in 1,141 s, at most 6.6 GB.

3 Results
=========

The table below gives the recorded sign-off run 62 and the project's checks
on run 61 against release 5.0 (runs 52 and 53).

=================================  ========================  ========================
Figure                             Release 6.0 (runs 61/62)  Release 5.0 (runs 52/53)
=================================  ========================  ========================
Spare cells                        1,602 in 89 clusters      none
Spare cell area                    24,706.7 um\ :sup:`2`     none
Utilization at the start           61.94% (62.44% with       61.94%
                                   spares)
Utilization placed / routed        63.82% / 65.24%           63.31% / 64.61%
Power, workload at typ             71.57 mW                  71.94 mW
Setup, worst                       +0.638 ns (cal_stop_req)  +0.410 ns (cal_clk)
Setup, smp_clk                     +1.075 ns                 +0.829 ns
Setup, cal_clk                     +0.726 ns                 +0.410 ns
Setup, reg_clk                     +4.329 ns                 +3.870 ns
Setup, cal_stop_ack output         +1.941 ns                 +1.923 ns
Output hold, cor_data              +0.694 ns (slow),         +0.847 ns
                                   +0.234 ns (fast)
Hold, worst (fast)                 +0.086 ns                 +0.042 ns
Recovery, worst                    +1.520 ns (cal_rst_n)     +0.641 ns (reg_rst_n)
smp_clk tree, insertion / skew     1.471 / 0.285 ns          1.560 / 0.255 ns
cal_clk tree                       2.166 / 0.308 ns          2.308 / 0.291 ns
reg_clk tree                       2.011 / 0.067 ns          1.668 / 0.072 ns
scan_clk tree                      2.611 / 0.376 ns          2.406 / 0.310 ns
Reset release smp / cal / reg      3.855 / 6.850 / 5.876 ns  3.061 / 6.359 / 7.170 ns
IR drop VDD / VSS                  0.128% / 0.119%           0.135% / 0.118%
Wire length                        6,250,083 um              6,330,920 um
=================================  ========================  ========================

3.1 cal_clk setup and the phase tolerance
-----------------------------------------

The worst update path into staging went from +0.410 ns to +1.185 ns at
sign-off, and cal_clk is now limited by a Goertzel multiply at +0.726 ns.
Most of that gain came with the spares layout itself: in run 59 the reg
tree ended at 1.944 to 2.011 ns, within the cal tree's spread, and hold
repair left 100 cells behind the multiplexers. The store-branch cells of
run 61 take the rest off the update paths.

The phase tolerance of reg_clk against cal_clk at the pins, measured by
``make phase-tolerance`` in run 63, is given in the table below. The fast
corner binds in both releases.

======  ==========================  ==========================
Corner  Release 6.0 (run 63),       Release 5.0 (run 54),
        late / early (ns)           late / early (ns)
======  ==========================  ==========================
slow    1.002 / 0.579               1.097 / 0.587
fast    0.396 / 0.184               0.412 / 0.184
======  ==========================  ==========================

3.2 Recovery
------------

reg_rst_n reaches the cal flag beside its pin and the smp flag at the west
end of the south band. Its worst recovery is now +1.69 ns (smp flag,
against its 4.0 ns bound), and the worst recovery of the block is cal_rst_n
into the cal reset synchronizer at the centre of its 346 reset pins,
+1.520 ns. Release 4.0 had +1.288 ns.

3.3 Hold margin of the ECO
--------------------------

On release 5.0's worst 100 hold endpoints of each mode and corner the
sign-off read up to 0.042 ns less slack than the ECO at the fast corner,
all at SRAM data inputs, and at most 0.004 ns less elsewhere
(``runs/hold_margin.csv``, made by ``make hold-margin``). The ECO's hold
repair now gives the SRAM clock pins 0.10 ns of hold uncertainty, the SDC's
0.05 ns plus that gap rounded up, and keeps its 0.06 ns margin. The worst
hold of run 62 is +0.086 ns, at capture macro 6 A_DIN[4].

3.4 Ports
---------

The output setup of cal_stop_ack fell from +2.234 ns at release 4.0 to
+1.923 ns at 5.0. Its register sits in calibration control in the north
band at x 1,594 um, y 1,081 um, 1,594 um east of its west pin at y 782 um.
It drives 621 um of wire to one sg13g2_buf_2, which drives 1,315 um more to
the port buffer. The register and that buffer take 1.67 ns of the 2.08 ns
path, so the path follows the placement of calibration control in the
north band, which the fences of release 5.0 set. The 1,315 um net lies under
the ECO's 1,500 um threshold for sizing up a weak driver. Run 62 gives
+1.941 ns.

The output hold of cor_data fell from +0.910 ns to +0.847 ns at 5.0 (slow).
On cor_data[10] the clock reaches the launching lane 0 register 34 ps
before the mean arrival that the port budget counts from, and the output
also runs 466 um north to the capture writer, so clock-to-output is
0.567 ns, followed by the port buffer (0.194 ns) and a hold buffer
(0.168 ns). The pins moved by 2.4 um only, so the change follows the tree
and the placement. Release 4.0's layout is no longer at hand, so the 63 ps
were not split further. Run 62 gives +0.694 ns at slow and +0.234 ns at
fast, where release 5.0 had +0.281 ns.

4 Trial of a metal-only change
==============================

``make spare-trial`` ran on a copy of run 61's routed database and wired one
spare of each kind into nets of its domain without changing the function,
as given in the table below. The nets were chosen by query, nearest to the
cluster with slack to spare and with both ends in the domain.

========  ===================================  ======  ==========================================
Cluster   Cells                                Domain  Connection
========  ===================================  ======  ==========================================
r1c08     flop_smp                             smp     CLK on a gated leaf of lane 4, RESET_B on
                                                       the smp reset tree, D on a lane 4 net
r2c02     flop_cal                             cal     CLK on an ungated leaf (17.8 um of wire),
                                                       RESET_B and D on cal nets
r3c02     flop_reg                             reg     CLK on an ungated leaf (30.4 um), RESET_B
                                                       on the reg reset tree, D on a register
                                                       file net
r2c02     nand_0, nor_0, andor                 cal     inputs on Goertzel bank nets
r3c02     mux                                  reg     inputs on register file nets
r1c08     xor                                  smp     inputs on lane 4 bank nets
r1c08     buf                                  smp     inserted into lane 4 bank0[21]
r2c02     inv_0, inv_1                         cal     inserted as a pair into a Goertzel net
========  ===================================  ======  ==========================================

It routed 35 nets again, with 3.0 s of incremental global route and 3.7 s of
detailed route, and left no router or antenna violation, before or after::

  nets routed again          35
  global route, incremental  3.0 s
  detailed route             3.7 s
  router violations          0 at the start, 0 after, 0 on touched nets
  antenna violations (nets)  0 at the start, 0 after, 0 on touched nets

The flow's timing summary on the extracted wires was the same before and
after the change, in both modes at both corners. The scratch
sign-off configuration ``signoff/taimen_hdc_spare_trial.toml`` keeps the
base layers, placement, pins, pin order, outline, ports and clock tree, with
the three spare flip-flops excepted as new leaf sinks. ``make
spare-trial-signoff`` ran its frozen, routing and antenna checks (SIGNOFF
PARTIAL, 3 passed), and the frozen check gave::

  PASS  frozen       8 of 8 items passed, 206 s
          note: clock_tree: frozen.except allows 3 changes
  base_layers 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes,
  outline 0 changes, ports 0 changes, clock_tree 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37

The command counts 37 nets rerouted against the 35 whose pins the trial
changed. The two others were not identified. The router may move sound
wires aside to make way. Its routing check passed (6 of 6) and its antenna
check passed (1 of 1).

5 Not run or not checked
========================

* The trial's layout was not put through the sign-off's timing, DRC, LVS
  or equivalence checks, nor through the project's own checks.
* The planted SDC of the hand-off read-back that stops reg_clk at its root
  mux (finding L3) was added after run 63 and refused on run 61's views. It
  was not run in run 63's build.
* The 63 ps of cor_data output hold lost at release 5.0 were not split
  further, since release 4.0's layout was not kept.
* The kit's extra DRC and density rules were not run, as at release 5.0.
