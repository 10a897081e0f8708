===========================
Taimen-HDC layout run table
===========================

1 Runs
======

Every layout run that decided something has a row in ``runs.csv`` and a
short record beside it. A run is made with ``make report image
check-floorplan`` from a clean ``build/flow/VARIANT`` folder, at 8 threads.
Runs 17 and 18 were made with ``make eco``, run 17 at 4 threads. Run 21
is ECO 1 on the routed database of run 18 (``make eco1``), whose stage
column reads ``eco1``. Runs 22 and 23 are sign-off runs of that layout from a
clean checkout, and repeat its figures. Run 25 changed the RTL and has no row. Runs 26
and 27 are the layout of release 2.0 on its new outline, made with ``make
gds`` at 8 threads (``26_new_outline.rst``). Runs 28 to 30 are ``make signoff`` of that layout
from clean checkouts, and repeat its figures (``28_release20_clean.rst``).
Run 31 is ``make signoff`` of the same layout with the mended workload
window of the testbench (``31_mended_bench.rst``), and runs 32 and 33 are
``make signoff`` and the release run of the sign-off command from a clean
checkout of the release candidate (``32_release20.rst``). Runs 34 to 36
build the block at ``ORDER`` = 4 on its new outline with ``make gds`` at 8
threads, and run 36 is the recorded sign-off of run 35's layout
(``34_order4_layout.rst``). Runs 37 and 38 are ``make signoff`` and the
release run of the sign-off command from a clean checkout of the release
3.0 candidate, and repeat run 35's layout (``37_release30.rst``). The
power of run 36 is split by unit, clock domain and register group in
``36_power_by_group.rst``, which is the reason for the clock gates of
release 4.0. Runs 39 to 43 lay out release 4.0 with ``make gds`` (runs 39,
40 and 43 at 8 threads, run 41 at 4 and run 42 at 6), run 40 also with a
full sign-off run. Run 44 is the recorded sign-off of run 43's layout, and
runs 45 and 46 are ``make signoff`` and the release run of the sign-off
command from a clean checkout of the release 4.0 candidate
(``39_clock_gates.rst``). Runs 47 to 53 lay out release 5.0 on its own
outline with ``make eco gds`` at 8 threads, and runs 51 and 53 are recorded
sign-off runs of the layouts of runs 50 and 52. Runs 54 and 55 are ``make
signoff`` and the release run of the sign-off command from a clean checkout
of the release 5.0 candidate (``47_outline50.rst``). The placement figures
of runs 47 and 50 to 53 come from ``make report`` on run 47's and run 50's
placement, which runs 51 to 53 share. ``make gds`` does not run the report stage, so
the band columns of runs 39 to 46 are not measured, and the global-route
logs of runs 39, 41 and 42 were not kept. Runs 56 to 62 lay out release 6.0
with spare cells on the outline of release 5.0 with ``make eco gds`` at 8
threads, run 59 also with a full sign-off run, and run 62 is the recorded
sign-off of run 61's layout. Runs 63 and 64 are ``make signoff`` and the
release run of the sign-off command from a clean checkout of the release
6.0 candidate (``56_spares.rst``). Run 56 stopped at the route-stage global
route, so its timing columns are empty. The placement figures of runs 57
to 62 come from ``make check-floorplan`` and ``make check-utilization`` on
run 61's placement, which runs 57 to 62 share. Runs 65 to 68 lay out
release 7.0 with ``make gds`` at 8 threads, run 67 redoing only the ECO
stage and the GDS of run 65, and runs 66 and 68 are recorded sign-off runs
of the layouts of runs 65 and 67. Runs 69 and 70 are ``make signoff`` and
the release run of the sign-off command from a clean checkout of the
release 7.0 candidate (``65_pause_events.rst``). The band figures of runs
65 to 70 come from ``make report`` on run 65's placement, which the others
share. Runs 71 to 74 lay out release 8.0 with ``make gds`` at 8 threads (run
71), record its sign-off (run 72) and run ``make signoff`` and the release
run of the sign-off command from a clean checkout of the release candidate
(runs 73 and 74, ``71_cordic_abort.rst``). Their band figures come from
``make report`` on run 71's placement.
The RTL column says what was synthesised: the real RTL, a trial in which a
unit not yet written stood as a black box and was left out of the layout, or
a stand-in top with the real ports and macros. The trial and stand-in
sources lived only in the build folder.

2 Columns
=========

The columns of ``runs.csv`` are listed below.

==============================  ===========================================================
Column                          Meaning
==============================  ===========================================================
run, rtl, order                 Run number, RTL used, value of ``ORDER``
stage                           Last stage reached (``place`` means placed and reported,
                                ``eco`` routed and repaired on extracted wires)
setup_wns_CLOCK_ns              Worst setup slack of each clock at slow_1p08V_125C, with
                                5% derates and the SDC's uncertainty: placed with ideal
                                clocks, or routed on the flow's extracted wires
setup_tns_ns                    Total negative setup slack over all clocks
hold_slow_ns, hold_fast_ns      Worst hold slack at each corner, before hold repair when
                                placed, after it when routed
gr_overflow_edges, _tracks      Global-route gcell edges over their adjusted capacity, and
                                by how many tracks
drc                             Router violations, or "not routed"
cells_synth                     Cells in the synthesised netlist, buffers included
std_cell_area_placed_um2        Standard-cell area after placement and repair, scan included
band_*_pct                      Cell area over free row area in each band
record                          The run's record in this folder
==============================  ===========================================================

3 Cells by unit
===============

``synth_cells_by_unit.csv`` gives the cells of each top-level instance after
synthesis at ``ORDER`` 3 to 6, and the column ``order4_3a1f807`` the first
synthesis of release 3.0. The columns marked trial had the calibration
control as a black box, which is about 170 cells.

4 Sign-off figures
==================

``signoff.csv`` is written by the sign-off command (``signoff run ...
--record``) and holds the main figures of the whole run on the layout of
release 8.0, from run 72 (``71_cordic_abort.rst``), which replaced release
7.0's of run 68. The rows named ``taimen_hdc_eco1`` are release 1.1's, from run 21.
Later runs of the command are held within 2% of it by its ``record`` check.
It is replaced only by another recording run.

5 Hold margin
=============

``hold_margin.csv`` is written by ``runs/hold_margin.py`` from ``make
hold-margin``, which times the final layout in ``HOLD_FLOW`` with
``runs/hold_margin.tcl`` and joins it to the sign-off output in
``HOLD_SIGNOFF``. It holds, for the 100 worst hold endpoints of the
sign-off in each mode at the fast and slow corners, the sign-off's slack,
the flow's slack in the scene of the same mode and corner, and their
difference (sign-off minus flow). The committed file is release 5.0's,
made with the command below. ::

  make hold-margin THREADS=4 HOLD_FLOW=/var/cache/rel50/flow/main \
    HOLD_SIGNOFF=/var/cache/rel50/signoff/taimen_hdc
