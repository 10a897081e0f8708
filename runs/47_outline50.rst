======================================================================
Runs 47 to 55: release 5.0, the gated netlist on an outline of its own
======================================================================

1 Cause
=======

Release 4.0 kept the outline of release 3.0, which was derived for the
119,484 cells of the ungated netlist. Its clock gates took the load-enable
multiplexers out, so its starting utilization fell to 60.42% against the
62% +/- 1 point of the floorplan target (run 42). Release 5.0 keeps the RTL
of release 4.0 and derives the outline again from its scan stage, 3,045,773.5
um\ :sup:`2` of cells and macros, at 62% and 1.6:1. The die is 2,823.84 um
x 1,776.60 um (5,016,834.1 um\ :sup:`2`), against the die-area goal of at
most 5,030,000 um\ :sup:`2`, and every floorplan figure follows from it
(Taimen-HDC specification, sections 13.1 to 13.5). The plan was reviewed
before layout (Taimen-HDC design review, findings K1 to K6).

2 Runs
======

Every run in the table below is ``make eco gds`` at 8 threads on the RTL of
release 4.0, in a build folder of its own, with the flow of its row.

===  ====================================================================================
Run  Change
===  ====================================================================================
47   new outline and floorplan of the plan; the bands held by fences in a first global
     placement that is not timing-driven, in place of the band move; capture row at
     y 342 um
48   capture row at y 341.96 um
49   two rows more for the north band (capture row at y 334.40 um), tie nets into the
     macros kept whole through timing-driven placement, strap offsets 22.14 um and
     7.56 um
50   run 49 with the band split of the plan (capture row at y 341.96 um)
51   full sign-off run of run 50's layout with ``--record``, 8 jobs
52   a diode at every SRAM input whose driver lies more than 100 um away
53   full sign-off run of run 52's layout with ``--record``, 8 jobs
===  ====================================================================================

2.1 Trials of the review
------------------------

The review of the plan laid it out with the placement script of release 4.0
at 4 threads. The units placed at 72.1% (south) and 74.4% (north) of their
rows, and the route-stage global route left one gcell edge over by one
track (x 1,310 um, y 1,418 um, Goertzel nets on Metal3), so the flow stopped
before detailed routing. Fences over the whole of both bands, of either
type, stopped global placement, because the placer closes a fence to every
cell outside its group and the buffers of timing-driven placement belong to
none. Fencing one band only left 43 gcell edges over at the channel tops, or
1.8 ns less setup on cal_clk (findings K1 and K2).

2.2 Run 47
----------

The fences hold the bands in a first global placement that is not
timing-driven, with every movable cell in a fence, a channel region or the
writer region. They are then removed, and the lane move and the
timing-driven placement go on from there. Placed setup was +1.051 ns on
smp_clk and +1.143 ns on cal_clk, and the placement-stage global route left
one gcell edge over by one track, against four in the same die placed with
the band move (+0.520 ns and +1.021 ns). The route-stage global route had
no overflow.

Detailed routing then left one Metal2 spacing fault at capture macro 0,
between the wires to B_ADDR[2] and B_BIST_ADDR[3], whose pins lie 0.51 um
apart at x 311.2 um, y 659.2 to 660.0 um. The router kept ripping up
around it for four rounds, and 352 nets broke an antenna rule afterwards.
The ECO stopped because the extraction found the two nets touching. The
capture row had moved from y 347 um to y 342 um, 0.38 um further along the
0.42 um tracks. The review's trial met the same fault at macro 2.

2.3 Run 48
----------

With the row at y 341.96 um, 0.08 um above a track as at y 347 um, the
route closed with no violation and no antenna violation. The flow's timer
gave setup +0.868 ns (smp), +0.148 ns (cal) and +4.242 ns (reg), and hold
+0.216 ns (slow) and +0.077 ns (fast). The sign-off slack check passed at
every corner (setup +0.275 ns, hold +0.064 ns, 72.07 mW), but its
electrical check failed::

  fail slew/func/slow_1p08V_125C: 12 pins over; worst
    u_normal_eq.u_terms_mem.u_macro/A_BIST_DIN[31] 1.079 ns (at most 0.5952)

The BIST inputs of the terms macro are tied to 0. Timing-driven placement
had split the shared tie net with inverters, one of which stood at the top
of channel 5_6 and drove 762 um of wire to three pins. The flow's timer
takes the net for a constant and reports no slew on it. From run 49 the
tie nets into the macros are kept whole through timing-driven placement,
and repair gives their pins tie cells as before. Giving every tied pin of
the block its own tie cell instead was tried first and took 12,179 tie
cells, so it was dropped.

2.4 Runs 49 and 50
------------------

Run 49 moved the band split two rows south, as the review proposed, and
placed the bands at about 73% each. It routed clean, but the cal tree grew
to 2.493 ns with 0.386 ns of skew and the flow's timer left cal_clk at
-0.098 ns, on the solver's update into staging bit 140 through two delay
cells of hold repair (1.28 ns). Run 50 went back to the split of the plan
with the rest of run 49. Its figures are those of the release layout in
section 3, except the antenna check below.

2.5 Run 51
----------

The full sign-off run of run 50's layout passed every check but one::

  FAIL  antenna      0 of 1 items passed
    fail nets: 1 nets break an antenna rule: net15223 on Metal2 at
    u_capture_mem_5.u_macro/A_ADDR[3] (ratio 204.50, at most 200.00)

The net runs 257 um from the capture writer's row up channel 4_5. It was
routed at the routing stage, whose own antenna check passed it, and the ECO
gave diodes only to the nets that it routes again. From run 52 every SRAM
input whose driver lies more than 100 um away gets a diode beside its pin,
444 in all, and the ECO routes those nets again. Run 52 took the stage
databases of run 50 up to routing unchanged and ran the ECO again. The sign-off antenna,
slack, electrical and routing checks then passed on run 52 (setup +0.410
ns, hold +0.042 ns).

3 Figures
=========

The figures of the release layout are given in the table below against
those of release 4.0. The layout figures come from run 52 and the project's
own checks on it, the sign-off figures from run 53, and those of release
4.0 from runs 43 and 44. Timing is at the slow corner for setup and the
fast corner for hold.

=======================================  ========================  ========================
Figure                                   Release 5.0               Release 4.0
=======================================  ========================  ========================
Die (um)                                 2,823.84 x 1,776.60       2,857.44 x 1,799.28
Die area (um\ :sup:`2`)                  5,016,834.1               5,141,334.6
Utilization at start, placed, routed     61.94, 63.31, 64.61%      60.42, 61.92, 63.74%
Cells at synthesis (sign-off count)      110,866                   110,866
Power, workload run, typical corner      71.94 mW                  72.99 mW
Sequential / clock-tree power            37.05 / 11.61 mW          37.1 / 11.7 mW
Sign-off setup, worst                    +0.410 ns (cal_clk)       +0.363 ns (cal_stop_req
                                                                   input)
Sign-off setup, cal_clk                  +0.410 ns                 +0.735 ns
Sign-off setup, smp_clk                  +0.829 ns                 +1.119 ns
Sign-off setup, reg_clk                  +3.870 ns                 +3.471 ns
Sign-off setup, cal_stop_req input       +0.653 ns                 +0.363 ns
Sign-off hold, worst                     +0.042 ns                 +0.048 ns
Flow setup smp, cal, reg                 +0.633, +0.277, +4.114    +0.959, +0.465, +3.739
Insertion / skew, smp_clk                1.560 / 0.255 ns          1.640 / 0.367 ns
Insertion / skew, cal_clk                2.308 / 0.291 ns          2.454 / 0.284 ns
Insertion / skew, reg_clk                1.668 / 0.072 ns          1.686 / 0.092 ns
Insertion / skew, scan_clk               2.406 / 0.310 ns          2.567 / 0.449 ns
Reset release smp, cal, reg              3.061, 6.359, 7.170 ns    4.163, 6.902, 8.793 ns
Static IR drop, VDD / VSS                0.135 / 0.118%            0.140 / 0.126%
Wire length (sign-off)                   6.33 m                    7.05 m
Lines / branches covered                 98.2 / 97.3%              98.2 / 97.3%
Mutants all, control, at the ports       28, 17, 25 of 30 / 20     28, 17, 25 of 30 / 20
=======================================  ========================  ========================

The worst path of each clock at the slow corner in the sign-off check of
run 53 is given in the table below, with what limits it.

=========  =======  ======================================================================
Clock      Slack    Path and limit
=========  =======  ======================================================================
cal_clk    +0.410   u_solver.update_coef[1] to u_solver.staging[138]. The update
                    arithmetic ends in the multiplexer that also takes the store into
                    the staging bank, and hold repair has put about 1 ns of delay cells
                    behind it for the reg_clk paths from the store, whose tree ends 0.35
                    to 0.71 ns before the cal tree.
smp_clk    +0.829   u_evaluator.g_lane[7].u_lane.x2_pipe[4][13] to final_high[7], a
                    Horner multiply-add of 6.6 ns of logic. Its x\ :sup:`2` register
                    drives the partial products through four weak fan-out buffers
                    (1.1 ns), and the capture clock arrives 0.125 ns before the launch.
reg_clk    +3.870   s_axi_araddr[6] to u_regs.s_axi_rdata[1]: the 9 ns input budget of
                    the AXI port and the read multiplexer.
=========  =======  ======================================================================

The own clock-gate enable check was removed. The sign-off slack check times
every gate enable, and its report of run 53 (``timing/<mode>/<corner>/
sta.tsv``, the rows that end at a GATE pin) gives the worst enables below.

==========  ===========  ========  =============================================  ==============================
Check       Mode         Slack     Gate                                           From
==========  ===========  ========  =============================================  ==============================
setup       func, slow   +3.102    u_capture_wr.g_macro[6].u_word_gate            u_capture_wr.mem_wr_addr[1]
setup       shift, slow  +23.588   u_regs.u_shadow_gate                           s_axi_awaddr[10]
hold        func, fast   +0.481    u_normal_eq.u_term_gate                        u_normal_eq.term_read_pending
hold        shift, fast  +0.481    u_normal_eq.u_term_gate                        u_normal_eq.term_read_pending
==========  ===========  ========  =============================================  ==============================

The figures that are worse than in release 4.0, and their causes, are the
following.

* cal_clk and smp_clk setup, for the causes in the paths above. The south
  band is fuller at placement than in release 4.0 (71.9% against 69.1% on
  the layout of run 43), with lane slices 4.2 um narrower.
* The worst hold, at capture macro 5 A_DIN[1], is 6 ps lower. The flow's
  hold repair aims at its own extraction with 0.06 ns of margin, and the
  sign-off's extraction of the new wiring gives a little less.
* The cal_clk skew is 7 ps larger, within its 0.7 ns limit.
* Recovery at slow falls from +1.288 ns to +0.641 ns, from reg_rst_n to the
  cal_reg_event flag, under its 4.0 ns bound. The flag synchronizers of the
  clock and reset unit are fenced into the south band with the rest of the
  unit and lie beside the sample clock entry, so the reset from the north
  end of the west edge crosses the die through 22 buffers (3.149 ns).
* Output setup at slow falls from +2.234 ns to +1.923 ns (cal_stop_ack,
  under its max-delay bound) and output hold from +0.910 ns to +0.847 ns
  (cor_data). Neither was analysed further.
* The reg_clk phase tolerance at the pins falls from 0.525 ns late and
  0.226 ns early to 0.41 ns and 0.18 ns (Taimen-HDC integration notes,
  section 4.3). Both sides are set by the hold slack that repair leaves at
  the fast corner on one path between the two domains each, which that
  section names. No limit is set on this tolerance.

Run 53, the sign-off command with ``--record`` on run 52's layout, gave
SIGNOFF PASS with 29 checks passing in 1,842 s of wall time and 12.9 GB at
most, at 8 jobs on 15 cores. Run 51, the same run on run 50's layout, took
2,037 s and 13.2 GB and failed on the antenna check alone.

4 Release runs
==============

Run 54 is ``make signoff THREADS=8`` from a clean checkout of the release
commit ``630f8b7`` into an empty build folder, and run 55 the release run
of the sign-off command after it in the same checkout, with its own
``--out``. Both ran on the machine's 15 cores with nothing else of the
project running, the sign-off command at its default job count. The table
below gives their results.

===  ===================================  ========  ===========  ============================================
Run  Command                              Time (s)  Memory (GB)  Result
===  ===================================  ========  ===========  ============================================
54   ``make signoff THREADS=8``           2,068     13.9         SIGNOFF PASS, 30 checks with the goals and
                                                                 the record; every own check passed
55   ``signoff run ... --release --out    1,321     14.1         SIGNOFF FAIL on mutants alone: 25 of 30 at
     build/signoff/release``                                     the ports against 26; 29 checks passed
===  ===================================  ========  ===========  ============================================

The final DEF of run 54 has the SHA-256 sum of run 52's
(``5d874fa6...``). Its own checks gave the figures of section 3, and
besides them the equivalence proof (strict and replace modes, both
equivalent), the four-state netlist runs at seeds 1 to 3, the scan shift
through all 16 chains (757 to 1,010 flip-flops), the phase tolerance
(0.412 ns late and 0.184 ns early at fast), the coefficient copies (33
loads), the divider count proof and the hand-off read-back of all seven
views. The first start of run 54, from commit ``eec5280``, was stopped
before its own checks, because the hand-off read-back compared the LEF
size with the die as text (1776.6 against 1776.60 um) and would have
failed. The comparison is now in database units (commit ``630f8b7``).

The mutants check of run 55 drew the mutants of run 53. The main bench alone
catches 25 of 30, with survivors 5 and 22 and mutants 14, 18 and 23 that
only the internal top catches, so the pending row of the ports' bar keeps
its text.

``.ci/run`` from a fresh clone of ``0f1a09a``, whose code and checks are
those of ``630f8b7``, with an empty HOME and nothing else of the project
running, passed in 1,173 s. Every planted input of the own checks was
rejected as expected.

5 Not checked
=============

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes in DRC and LVS, as in release 4.0. Run 49's layout was not
run through the sign-off command. The band split of the review was laid out
once (run 49), at one seed and thread count.
