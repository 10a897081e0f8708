======================================================
Runs 15 and 16: port buffers, shift timing and the ECO
======================================================

1 What run 13 left open
=======================

Run 13 (routed, commit ``9b0cdec``) went through ``signoff run --only
slack,electrical,constrained,antenna``. Antenna passed. The other three
failed as follows::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_capture_mem_4.u_macro/A_DIN[0]
       0.7478 ns (at most 0.5952)
  fail port_buffers: 161 ports meet logic with no buffer or pad between
  fail output_hold/shift/fast_1p32V_m40C: -0.30655 ns, u_regs.s_axi_arready$_DFF_PP0_/Q
       to scan_out[11]; 158 of 184 endpoints miss
  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
  fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0] ...

2 Causes and fixes
==================

The capture-macro slew came from hold buffers (``sg13g2_buf_1``) that were
legalized at the far end of a channel, so each drove 700 um of wire into an
SRAM data pin. Only extracted wires showed it. A new ECO stage
(``flow/eco.tcl``) now reads the routed SPEF for each corner, repairs slew
and hold, and reroutes the touched nets.

The shift-mode output hold came from the flow itself. In one session with
two modes, the shift SDC was read before the shift scenes existed, so the
sign-off helper found no mean ``scan_clk`` arrival and the flow timed every
shift pin from 0. The flow then saw no output hold miss and over-repaired
input hold (eight delay cells on ``scan_in[1]``). ``load_modes`` now defines
the shift scenes first.

Every switching port now meets a buffer (``buffer_ports`` after global
placement, ``scan_mode`` and the stitched scan pins by hand). In func,
``scan_in``, ``scan_out`` and ``cal_stop_req`` get a nominal delay with a
bound and no hold check, with the reasons written in the SDC.

Run 15 was the first run with these changes. Its whole sign-off run then
showed three new items:

* 12 pins over the slew limit, up to 3.05 ns against 2.51, all on nets of
  2.2 to 3.2 mm from ``sg13g2_buf_1`` or ``sg13g2_inv_1``. The flow's timer
  read 0.36 ns at the end of the worst of them, so no repair touched them.
  The ECO now sizes the driver of any net over 1,500 um up to its ``_4``
  variant (45 drivers in run 16).
* ``scan_in[11]`` to ``scan_in[15]`` without a buffer: repair had removed the
  hand-placed port buffers as needless. They are now dont-touch.
* 12 crossings from cal and reg flip-flops to ``scan_out``, which the func SDC
  times against smp_clk only to give the pins a clock. They are listed as a
  crossing of scheme ``other`` in func.

Global routing of run 16 left one gcell edge one track over its adjusted
capacity at the Metal2 and Metal3 adjustment of 0.40, with free tracks on it.
Detailed routing had finished with no violation at 0.45 and 0.40, so the
routing stage now holds back 0.35.

3 Results
=========

Run 15 is ``make gds`` with 8 threads, 9 minutes from synthesis to GDS, with
the scripts of commit ``d0bf200`` before fill and detailed routing became
one shared procedure. Run 16 is ``make gds VARIANT=run16`` with the changes
of section 2, committed in the commit that adds this record. Timing is the flow's own after the ECO, at slow_1p08V_125C for
setup and at both corners for hold, on SPEF read for each corner.

========================  =========  =========  =========  ==============
Figure                    Run 13     Run 15     Run 16     Target
========================  =========  =========  =========  ==============
WNS smp_clk, ns           +0.332     +0.148     +0.253     0
WNS cal_clk, ns           +0.482     +0.203     +0.391     0
WNS reg_clk, ns           +2.706     +3.690     +3.847     0
Hold slow / fast, ns      +0.243 /   +0.206 /   +0.177 /   0
                          +0.076     +0.072     +0.060
Hold shift fast, ns       +0.020     +0.106     +0.106     0
Router violations         0          0          0          0
Sign-off slack            fail       pass       pass
Sign-off electrical       fail       fail       pass
Sign-off constrained      fail       pass       pass
Sign-off crossings                   fail       pass
========================  =========  =========  =========  ==============

The project's checks on run 16 gave the figures below.

=================================  ==============================================
Check                              Result
=================================  ==============================================
Routed layout                      pass: no unmatched query, no unconstrained
                                   endpoint, 9 legal macros, supplies joined,
                                   every net routed, 0 router violations
Clock trees, func                  pass: insertion 1.436 / 2.435 / 1.482 ns and
                                   skew 0.258 / 0.190 / 0.023 ns for smp / cal /
                                   reg at slow; cal from its west-edge pin
Clock tree, shift                  fail at slow: scan_clk insertion 3.746 ns,
                                   skew 1.551 ns (fast: 1.580 and 0.662 ns)
Starting utilization               pass: 61.83% (placed 63.44%, routed 65.06%)
Reset release, slow corner         pass: smp 33 pins by 3.031 ns, recovery slack
                                   +5.725 ns of the 8 ns cycle
Latency                            pass: 6 register stages in every lane, limit 8
Scan shift                         pass: 16 chains of 648 to 735 flip-flops
Equivalence with the RTL           pass, about 2 minutes
=================================  ==============================================

4 Not checked or open
=====================

The scan_clk tree misses its limits because scan_clk reaches the three root
muxes over a net that repair buffered as data, arriving 0.87 ns (reg),
0.90 ns (smp) and 1.66 ns (cal) after the pin at slow, and the cal root mux
was placed mid-die at (1662, 1206). Placing each root mux at its clock pin
and building a balanced scan_clk feed to the three was not tried. The kit's
extra DRC rules were not run (section 4 of the README).
