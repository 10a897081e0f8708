======================================
Run 14: first whole sign-off run
======================================

1 Run
=====

The whole sign-off command ran once, on the routed layout of run 06 (the
first route, before the channel-mouth and setup-repair changes of runs 08 to
13), with the configuration of commit ``cb62069`` and ``[files]`` pointed
at a copy of that layout, as ``signoff run ... --out build/signoff/full06``.
Run 13 was made while it ran and has not been through the command.

2 Results
=========

Every check that finished is listed below with its outcome.

============  =======  ===================================================
Check         Result   Figure or cause
============  =======  ===================================================
lock          PASS
design        PASS
bench         PASS     14 of 14 items
coverage      PASS     lines and branches at least 90%
size          PASS
placement     PASS
grid          PASS     7 of 7 items
structure     FAIL     AXI responses fixed at OKAY and unread address and
                       data bits not listed (fixed, see below)
antenna       FAIL     3 nets at capture-macro address pins, ratio up to
                       360 against 200
crossings     FAIL     a shift-mode entry matched nothing (fixed)
macros        PASS     15 of 15 items
mutants       OPEN     23 of 30 caught against 26 (signoff/pending)
equiv         PASS     compared with scan_en = 0
parasitics    PASS
electrical    FAIL     slew at capture-macro inputs 0.720 ns against
                       0.595; 68.8 fF against 64 at one macro output;
                       146 ports without a buffer
slack         FAIL     hold at the bins macro's data inputs, -0.068 ns
                       slow, -0.043 ns fast; shift output hold at
                       scan_out, -0.447 ns
corners       PASS
gatesim       PASS     16 of 16 items, synthesized and final netlists
power         PASS
exceptions    PASS
clocks        PASS     13 of 13 items
constrained   FAIL     scan_in and scan_out have no delay in func
sdc           PASS     23 of 23 items
ir            PASS     fed over the TopMetal2 pin shapes
routing       PASS     6 of 6 items
lvs           PASS     12 of 12 items, the kit's SRAMs as black boxes
rtl           PASS     1,495 of 36,763 points rest on 20,000 random cycles
drc           stopped  not finished: the front-end, back-end, well and
                       extra rule parts 1 to 5 reported no marker, and
                       extra rule part 0 was still running after 90 minutes
============  =======  ===================================================

Excerpts of the report::

  FAIL  antenna      0 of 1 items passed, 322 s
          fail nets: 3 nets break an antenna rule: net29593 on Metal2 at
          u_capture_mem_3.u_macro/A_ADDR[3] (ratio 360.24, at most 200.00)
  FAIL  slack        30 of 36 items passed, 658 s
          fail hold/func/slow_1p08V_125C: -0.067942 ns (at least 0),
          u_goertzel_bank.g_engine[0].u_engine.bin_buffer[0][55]$_DFFE_PP_/Q
          to u_normal_eq.u_bins_mem.u_macro/A_DIN[55]
  FAIL  constrained  17 of 19 items passed, 1232 s
          fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...

3 Fixes that followed
=====================

The structure and crossings failures were configuration. The OKAY-only
response outputs and the unread low address bits and high data bits are now
listed under ``[[allow]]`` with their reasons, and the shift-mode crossing
entry, which matched nothing because shift mode is not searched, was
removed. Both checks then passed on the same layout (structure 7 of 7,
crossings 8 of 8). Run 13 repairs slew on global routes, where run 06 had 20
slew misses at the capture macros, and meets hold in the flow's own timing,
but only a new whole run can show whether the antenna, electrical and slack
items are closed. The other failures stand in ``signoff/pending`` with the
figures of this run.
