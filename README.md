# Taimen-HDC

Taimen-HDC is a harmonic-distortion corrector for a 1.0 GS/s converter, as one
hardened block (`taimen_hdc`) in IHP SG13G2. Every 125 MHz sample cycle it
takes eight 12-bit samples, applies each lane's inverse polynomial and sends
eight 16-bit corrected samples. A calibration engine on its own clock captures
512 cycles of a reference tone into seven two-port SRAMs, measures the residual
harmonics with Goertzel filters, solves each phase's normal equations by
LDL^T and commits a damped update to all lanes at one sample edge. The sample,
calibration and register clocks are stopped and reset independently. The
block is built at `ORDER` = 4, the legal value nearest the planned size
(see `runs/order_from_cell_count.rst`). Register groups that hold their value
in most cycles are clocked through clock gates of their own, and clusters of
spare cells allow metal-only changes.

![Routed layout, run 71](doc/images/routed_run71.png)

Routed layout of run 71, release 8.0, on the 2,823.84 um x 1,776.60 um die
of release 5.0: the evaluator lanes along the south edge under their pins,
the seven turned capture macros with their channels, and the calibration
units with the bins and terms macros in the north band. 89 clusters of
spare cells for metal-only changes lie on a grid over the south and north
bands (`doc/specification.rst`, section 13.6). The global-route congestion
of its placement, with its scale, is in `doc/images/congestion_run71.png`.
That global route ended with no overflow, and the busiest tile of 3 x 3
gcells uses 103.2% of its adjusted capacity (382 of 370 tracks at x 2,419
um, y 65 um), with the 99th percentile at 89%. The route stage's own global
route ended with no overflow, and detailed routing with no violation.

## Releases

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `4fba3df` | signed off (runs 19 and 20) | `make signoff` in a checkout of that commit |
| 1.1 | `618b2a0` | signed off: ECO 1 on the 1.0 layout (runs 21 to 24) | `make signoff` in a checkout of that commit, which builds 1.0 and then ECO 1 |
| 2.0 | `2d75f0a` | signed off: `make signoff` and the release run, SIGNOFF PASS (runs 32 and 33) | `make signoff` in a checkout of that commit, then the release run below |
| 3.0 | `f2e516e` | not signed off: `make signoff` gives SIGNOFF PASS (run 37); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 38) | `make signoff` in a checkout of that commit, then the release run below |
| 4.0 | `27b3bdf` | not signed off: `make signoff` gives SIGNOFF PASS, with every own check passing but the starting utilization (run 45); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 46) | `make signoff` in a checkout of that commit, then the release run below |
| 5.0 | `630f8b7` | not signed off: `make signoff` gives SIGNOFF PASS with both goals, the record and every own check passing (run 54); the release run fails on the mutants bar at the ports alone, 25 of 30 against 26 (run 55) | `make signoff` in a checkout of that commit, then the release run below |
| 6.0 | `9651f53` | not signed off: `make signoff` gives SIGNOFF PASS with both goals, the record and every own check passing (run 63); the release run fails on the mutants bar at the ports alone, 25 of 30 against 26 (run 64) | `make signoff` in a checkout of that commit, then the release run below |
| 7.0 | `beffeec` | not signed off: `make signoff` gives SIGNOFF PASS with both goals, the record and every own check passing (run 69); the release run fails on the mutants bar at the ports alone, 25 of 30 against 26 (run 70) | `make signoff` in a checkout of that commit, then the release run below |
| 8.0 | `2b146e3` | not signed off: `make signoff` gives SIGNOFF PASS with both goals, the record and every own check passing (run 73); the release run fails on the mutants bar at the ports alone, 25 of 30 against 26 (run 74) | `make signoff` in a checkout of that commit, then the release run below |

Release 8.0 mends a fault of the calibration units that release 7.0 had at
every legal `ORDER`. An abort in MEASURE while the CORDIC was rotating left
the rotation standing behind the unit's closed clock gate. When the gate
opened at the next MEASURE, the rotation finished first and its done
answered the Goertzel bank's own start, so harmonic 2 was measured with a
stale result and the next commit was wrong. The CORDIC now takes the abort
and ends the rotation with busy and done low, and the read-pending flags of
the capture reader and the terms port are cleared by the abort as well
(`doc/specification.rst`, sections 6.2, 6.3.3 and 9.4). The unit testbench
`measure_abort` (`make ci`) aborts in every cycle of every rotation at
`ORDER` = 3, 4 and 5 and compares the next measurement with the model. It
fails 188 of 207 cases on the RTL of release 7.0 and passes all of them on
8.0 (test plan, section 9). The block is laid out again from synthesis with
the flow, outline, pins, macro positions, straps and spare cells of release
7.0 (`runs/71_cordic_abort.rst`).

From a clean checkout of commit `2b146e3`, `make signoff THREADS=8` ended in
2,219 s with SIGNOFF PASS from the sign-off command, its die-area and power
goals and record included, and with every own check passing (run 73). It
rebuilt the layout of run 71 byte for byte. The release run of the sign-off
command in the same checkout failed on one check only, the mutants bar at
the ports, 25 of 30 against 26, with the same draw and survivors as
releases 5.0 to 7.0 (run 74). That item stays open (below), so release 8.0
is not signed off under the release bars. Release 2.0 remains the last
release signed off under them. Later commits change documents and records
and the text of the pending row for the mutants bar. None of them changes
what `make signoff` builds or measures.

## Targets and measured results

The figures of release 8.0 in the table below come from the recorded run of
the sign-off command (run 72) where the command measures them, and from the
project's own checks in `make signoff` (run 73), which rebuilt run 71's
layout byte for byte from a clean checkout of `2b146e3`. Both are in
`runs/71_cordic_abort.rst`. Timing is the sign-off command's, on its own
extraction, at every corner in both modes. The release 7.0 column is from
runs 67 to 70.

| Target | Limit | Release 8.0 | Release 7.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10) | 8 cycles | 8 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 9,880 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 21 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 43,134 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Power, workload run, typical corner | at most 80 mW | 71.57 mW (sequential 37.08, clock 10.97) | 72.42 mW (37.12, 11.66) | sign-off power, goal |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.747 ns (slow, cal_clk in Goertzel engine 6), worst hold +0.085 ns (fast, capture macro 0 A_DIN) | +0.267 / +0.091 ns | sign-off slack, 36 of 36 |
| Setup by clock, slow | 0 | cal +0.747, smp +1.073, reg +2.952 ns | +0.672, +0.994, +3.719 | sign-off slack |
| Setup and hold at the ports, slow | 0 | cal_stop_req input +1.093 ns, cal_stop_ack output +2.195 ns, cor_data output hold +0.945 ns | +0.267 / +1.983 / +0.762 | sign-off slack |
| Clock-gate enables, both modes | 0 | setup +3.218 ns, hold +0.439 ns | +3.334 / +0.444 | sign-off slack report |
| Recovery and removal on every reset flop | 0 | recovery +1.438 ns, removal +0.293 ns | +1.538 / +0.255 ns | sign-off slack |
| Reset release across its domain | one cycle | smp 3.431 ns of 8, cal 6.070 of 10, reg 7.921 of 20 | 4.172, 6.222, 5.878 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.541, cal 2.099, reg 1.533 ns | 1.707, 2.333, 1.821 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.329 / 0.359 / 0.073 ns | 0.318 / 0.287 / 0.081 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.419 / 0.386 ns | 2.572 / 0.324 | `make check-clock-tree` |
| Starting utilization | 62% +/- 1 point | 61.94% (placed 63.82%, routed 65.22%) | 61.93% (63.83%, 65.36%) | `make check-utilization` |
| Spare cells | 1% to 2% of cell area | 1,602 cells, 24,706.7 um2, 1.40%, placed as in 7.0 | 1,602 cells, 1.40% | `flow/spare_list.py` |
| Static IR drop | 3% per rail | VDD 0.148%, VSS 0.150% | 0.140 / 0.119% | sign-off ir |
| Wire length | (reported) | 6,374,853 um | 6,614,572 um | sign-off routing |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16, one clock root each; shift simulated on the routed netlist | 16 | `make check-scan-chains`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | sign-off equiv; `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** / 17 of 20: not met (run 74) | 25 of 30 / 17 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 (run 73) | pass | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.449 ns late, 0.198 ns early (fast binds, run 73) | 0.403 ns late, 0.219 ns early | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.3% | 98.2% / 97.3% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 110,925 | 110,634 | sign-off size; synthesis |
| Die area | at most 5,030,000 um2 | 5,016,834.1 um2 | 5,016,834.1 um2 | sign-off goals |

## What is closed and what is open

Closed in release 8.0:

- An abort during a CORDIC rotation leaves no result behind: the CORDIC
  ends the rotation with busy and done low, and the capture and term
  read-pending flags are cleared with it, so no pulse of an aborted step
  reaches a unit when its gate opens again (`doc/specification.rst`,
  sections 6.2, 6.3.3, 7 and 9.4). The unit testbench `measure_abort` (207
  cases) fails on release 7.0's RTL (188 cases, with wrong bins and terms
  at one abort cycle in every rotation after the first) and passes on 8.0.
  The bench figures are those of release 7.0.
- The trial of a metal-only change (`make spare-trial`, with the scratch
  configuration `signoff/taimen_hdc_spare_trial.toml`) runs on the layout
  of release 8.0, and did so on run 71's: 35 nets routed again, no router
  or antenna violation, frozen 8 of 8 (`runs/71_cordic_abort.rst`,
  section 5). The trial is not released.
- `.ci/run` from a fresh clone of `254022b` with an empty HOME passed in
  1,306 s, at most 6.6 GB, with the new unit testbench (207 cases) and
  every planted input refused (`runs/71_cordic_abort.rst`, section 3.3).
- The five planted-input targets outside CI (`make check-routed-bad`,
  `check-clock-tree-bad`, `handoff-readback-bad`, `phase-tolerance-bad`
  and `scan-shift-bad`) each refused their input on run 73's build.

Open:

- **The release bar for mutants at the ports is not met.** The main
  bench catches 25 of 30 against 26 in the release run of release 8.0 (run
  74), with the same draw and survivors as releases 5.0 to 7.0 (test plan,
  sections 6.4 and 6.7). Survivor 5 is equivalent and survivor 22 is left
  without effect by the divider count bound that `make check-solver-count`
  proves, but the command's bounded proofs end on both without a verdict,
  and mutants 14, 18 and 23 reach only the internal top. The main bench is
  locked, so no port run could be added. The item stands in
  `signoff/pending` as a fault of the proof bound.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000 (design review, G1).
- The kit's extra DRC rules and the density rules were not run, and the
  kit's SRAMs are black boxes in DRC and LVS.
- The IR drop along the block's own straps is not measured, because the
  sign-off holds every strap end at the supply.
- One nominal SPEF serves every corner. The stand-alone SDCs give port
  delays against one register clock pin of each clock, so they hold for
  this netlist only.
- The measure_abort bench stubs the solver and drives the abort flags
  straight into calibration control, so the real solver's abort and the
  flags' synchronizers are covered by the top-level bench alone (test
  plan, section 9.3).
- Against release 7.0 the reg reset release, the cal and scan tree skews
  and the VSS drop grew, each well within its limit, and were not traced to
  a cause (`runs/71_cordic_abort.rst`, section 4).
- The route stage's antennas are judged by the router's own check alone;
  only the ECO stage's layout, which is the released one, is checked by
  OpenROAD.
- A spare flip-flop put into use by a fix is not on a scan chain.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench, mutants and coverage checks, the
model and unit tests, the project's checks with their failing inputs, the
random-start runs, the divider count proof, the flow at full size through
detailed routing and the ECO, `signoff run --early` on the placed DEF, the
routed-layout and clock-tree checks, the starting utilization of the
scan-stage layout, the spare list with its planted inputs, the scan chains
of the routed netlist and their clock roots with planted mixed, broken and
untraceable chains, the equivalence proof of the routed netlist and the
four-state netlist runs. `make spare-trial` and `make spare-trial-signoff` run the
trial of a metal-only change on a copy of the routed layout, outside CI. `make signoff` builds from a clean
checkout to GDS and the hand-off views, and runs the whole sign-off command
and every own check. `signoff run signoff/taimen_hdc.toml --release --out
build/signoff/release`, in the same checkout after `make signoff`, applies
the release bars at the command's default core count (see the open items
for its mutants bar). `THREADS` sets the thread
count (8 by default), `ORDER` the size and `VARIANT` the build folder.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, SymbiYosys with Yices, Python 3 with NumPy, and the machine's
sign-off command `signoff`. The sign-off command is the project's sign-off:
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, its internal-check top, four-state bench, scan shift bench |
| `model/` | bit-exact reference model, case generators, model test |
| `tests/` | committed cases and unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one layout script per stage, and the settings |
| `checks/` | the project's own checks and their failing inputs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, test plan, integration notes, release notes |
| `eco/` | the scripted trial of a metal-only change on the spare cells |
| `tools/` | tool command lines, synthesis script, tool notes |
