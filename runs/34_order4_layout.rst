====================================================
Runs 34 to 36: the block at ORDER 4 on a new outline
====================================================

1 Outline
=========

Commit ``3a1f807`` builds the block at ``ORDER`` = 4. Its first synthesis
gave 119,484 cells with 13,482 registers, and its scan stage holds
1,842,975 um\ :sup:`2` of standard cells beside 1,275,503 um\ :sup:`2` of
macros. At 62% and 1.6:1 this gives a core of 5,911 sites by 470 rows and
a die of 2,857.44 um x 1,799.28 um (5,141,334.6 um\ :sup:`2`, 61.87%
starting utilization), which is now the die-area goal of the sign-off
configuration. The bands, the capture row, the bins and terms positions
and the west pin groups were derived again from it (Taimen-HDC
specification, sections 13.1 to 13.4). Every run below is ``make`` at 8
threads in ``build/flow/main``.

2 Run 34: units in the wrong band
=================================

Run 34 placed the new floorplan with the placement script of release 2.0.
Its placed setup held, but with little room::

  clock       setup WNS  setup TNS
  smp_clk         0.148      0.000
  cal_clk         0.470      0.000
  band        cells um2     rows um2    use %
  south          626721       836544     74.9
  north         1255398      1714290     73.2

Global routing at the route stage then left two gcell edges one track
over, at the foot of channel 3_4 (x 1,570 um, y 223 to 280 um), and the
flow stopped before detailed routing::

  Error: route.tcl, 43 route: global route left 2 congested gcells

The nets on those edges belonged to the register file, the solver and the
smp clock tree, which have no place in the south band. A count of the
placed cells by unit and band showed the cause. The placer had put 1,833
register-file cells, 1,410 coefficient-store cells and 1,717 solver cells in
the south band, behind the 432 coefficient wires, and 5,865 cells of lanes
5 and 6 in the north band in exchange (x 2,000 to 2,600 um, y 1,000 to
1,400 um). The lane move of release 2.0 shifts a lane sideways only, so it
could not bring them back. The worst smp path ran from the capture
writer's enable to capture macro 0 through 13 weak buffers (7.09 ns).

3 Run 35: units back to their bands
===================================

After the first global placement, the placement script now moves every
evaluator cell above the south band into it, and every cell of the
register file, coefficient store, solver, Goertzel bank, normal equations,
CORDIC and calibration control below the north band into it, keeping
their order in height. The lane move and incremental placement follow as
before. Run 35 moved 6,376 cells south and 5,139 north::

  place: 6376 cells moved to the south band, 5139 to the north band
  band south    use  71.8 %
  band capture  use  10.4 %
  band north    use  73.3 %

The placement-stage global route, with the tighter layer adjustments of
placement, still showed 24 gcell edges one track over in the north band
between the bins and terms macros (x 1,600 to 1,850 um, y 1,200 to
1,380 um), all with free tracks. The route stage's global route had no
overflow, and detailed routing ended with no violation and no antenna
violation.

The table below compares the two runs. Timing is the flow's, at
slow_1p08V_125C with 5% derates.

=====================================  ===================  ===================
Figure                                 Run 34               Run 35
=====================================  ===================  ===================
Cells at synthesis                     119,484              119,484
Placed setup, ideal clocks (smp, cal,  +0.148, +0.470,      +1.102, +1.200,
reg)                                   +2.702 ns            +4.059 ns
Band use, placed (south, north)        74.9%, 73.2%         71.8%, 73.3%
Global-route overflow at routing       2 edges, 1 track     0
                                       each
Router violations, antennas            not routed           0, 0
Setup after the ECO (smp, cal, reg)    not routed           +0.835, +0.328,
                                                            +3.482 ns
Hold after the ECO (slow, fast)        not routed           +0.194, +0.069 ns
=====================================  ===================  ===================

4 Sign-off of run 35
====================

``signoff run signoff/taimen_hdc.toml -j 8`` on run 35 passed every check
except the record, which still held release 2.0's figures::

  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
        fail die_area_um2: 5.1413e+06, recorded as 4.3161e+06 (within 8.63e+04)
        fail setup_slack_ns: 0.22874, recorded as 0.89533 (within 0.16)
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: record

Every own check passed on the same layout: the routed layout, clock trees,
utilization, reset release, latency, scan shift, equivalence, phase
tolerance, the four-state runs on the RTL and the netlist, random starts,
the accumulator start, the divider count proof, the coefficient copies and
the hand-off views with their read-back, each with its failing input.

The worst setup path of each clock at the slow corner, from the sign-off's
report, is given in the table below with what limits it.

=======  ========  ==============================================  ===============================================
Clock    Slack ns  Path                                            Limited by
=======  ========  ==============================================  ===============================================
cal_clk  +0.229    capture macro 3 B_DOUT[17] to                   the macro's read access (7.02 ns from B_CLK)
                   u_capture_rd.rd_raw[49]                         and 1.3 ns of wire and buffers from the pin to
                                                                   the read register in channel 3_4
smp_clk  +1.005    lane 7 term[2][2] to final_high[7]              logic depth of the last multiply-add step,
                                                                   X\ :sup:`2` T and the sum, 33 cells (6.0 ns)
reg_clk  +3.068    s_axi_araddr[4] to s_axi_rdata[15]              the AXI input delay of 9 ns and the read
                                                                   multiplexer
=======  ========  ==============================================  ===============================================

The clock trees at slow reach 1.468 ns (smp), 2.190 ns (cal), 1.638 ns
(reg) and 2.318 ns (scan_clk), with skews of 0.261, 0.230, 0.053 and
0.279 ns, macro clock pins included. Reset release ends at 3.744 ns of 8
(smp), 8.866 ns of 10 (cal) and 10.007 ns of 20 (reg). The cal tree and
the cal reset release are longer than release 2.0's (2.025 ns, 8.53 ns),
because the die is 9% wider and 9% taller, and both stay within their
limits.

The mutants check proved mutants 17 and 101 equivalent, but the proof of
mutant 5 ran out, so the main bench alone caught 23 of 30 in that run (the
check counts every bench and passed at 26 of 30). The mutants draw at
``ORDER`` = 4 is given in the test plan, section 6.3.

The routed layout is shown in ``doc/images/routed_run35.png``.

5 Run 36: the record
====================

Run 36 is ``signoff run signoff/taimen_hdc.toml -j 8 --record`` on the
same layout at commit ``c7378d5``, whose bench has the large_start run
(test plan, section 2.10). It wrote ``runs/signoff.csv`` and ended::

  PASS  bench        17 of 17 items passed, 53 s
  PASS  coverage     3 of 3 items passed, 212 s
  PASS  gatesim      22 of 22 items passed, 906 s
  PASS  mutants      2 of 2 items passed, 1342 s
  SIGNOFF PASS taimen_hdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of section 4: setup +0.229 ns, hold +0.051 ns, power
93.62 mW at the typical corner on the workload run, static IR drop 0.134%
(VDD) and 0.127% (VSS), coverage 98.2% of lines and 97.5% of branches,
iteration 9,880 cycles, clock-stop run 43,134 sample cycles, wire length
6,912,500 um. The mutants check caught 27 of 30 over every bench and 17 of
20 in control. The proof of mutant 5 ran out again, so the main bench alone
caught 24 of 30, against the release bar of 26. The pending list holds
this as a fault of the proof bound (test plan, section 6.3).
