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
in most cycles are clocked through clock gates of their own.

![Routed layout, run 52](doc/images/routed_run52.png)

Routed layout of run 52, release 5.0, on its own 2,823.84 um x 1,776.60 um
die: the evaluator lanes along the south edge under their pins, the seven
turned capture macros with their channels, and the calibration units with
the bins and terms macros in the north band. The global-route congestion of
the same layout is in `doc/images/congestion_run52.png`.

## Releases

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `4fba3df` | signed off (runs 19 and 20) | `make signoff` in a checkout of that commit |
| 1.1 | `618b2a0` | signed off: ECO 1 on the 1.0 layout (runs 21 to 24) | `make signoff` in a checkout of that commit, which builds 1.0 and then ECO 1 |
| 2.0 | `2d75f0a` | signed off: `make signoff` and the release run, SIGNOFF PASS (runs 32 and 33) | `make signoff` in a checkout of that commit, then the release run below |
| 3.0 | `f2e516e` | not signed off: `make signoff` gives SIGNOFF PASS (run 37); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 38) | `make signoff` in a checkout of that commit, then the release run below |
| 4.0 | `27b3bdf` | not signed off: `make signoff` gives SIGNOFF PASS, with every own check passing but the starting utilization (run 45); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 46) | `make signoff` in a checkout of that commit, then the release run below |
| 5.0 | `630f8b7` | not signed off: `make signoff` gives SIGNOFF PASS with both goals, the record and every own check passing (run 54); the release run fails on the mutants bar at the ports alone, 25 of 30 against 26 (run 55) | `make signoff` in a checkout of that commit, then the release run below |

Release 5.0 lays the RTL of release 4.0 out again on an outline derived
from the gated netlist at 62% starting utilization: 2,823.84 um x 1,776.60 um
(5,016,834 um2, against the goal of at most 5,030,000 um2), with the
floorplan, pins and supply straps placed again for it (`doc/specification.rst`,
section 13). From a clean checkout of commit `630f8b7`,
`make signoff THREADS=8` ended in 2,068 s with SIGNOFF PASS from the
sign-off command, its die-area and power goals and record included, and with
every own check passing, the starting utilization included (run 54). It
rebuilt the layout of run 52 byte for byte. The release run of the sign-off
command in the same checkout failed on one check only, the mutants bar at
the ports, 25 of 30 against 26 (run 55). That item stays open (below), so
release 5.0 is not signed off under the release bars. Release 2.0 remains
the last release signed off under them. Later commits change only documents
and records.

Release 4.0 (commit `27b3bdf`) added 52 register-group clock gates and
brought the workload power from 93.62 mW to 72.99 mW on the 3.0 outline.
`make signoff` from a clean checkout passed except on the starting
utilization, 60.42% (run 45), and the release run failed only on the mutants
bar at the ports (run 46).

## Targets and measured results

The figures of release 5.0 in the table below come from the recorded run of
the sign-off command (run 53) where the command measures them, and from the
project's own checks on the same layout (run 52), both in
`runs/47_outline50.rst`. Run 54 rebuilt that layout byte for byte from a
clean checkout of `630f8b7`, and runs 54 and 55 gave the same figures. Timing is the sign-off command's, on its
own extraction, at every corner in both modes. The release 4.0 column is
from runs 43 and 44.

| Target | Limit | Release 5.0 | Release 4.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10) | 8 cycles | 8 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 9,880 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 21 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 43,134 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Power, workload run, typical corner | at most 80 mW | 71.94 mW (sequential 37.05, clock 11.61) | 72.99 mW (37.1, 11.7) | sign-off power, goal |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.410 ns (slow, cal_clk, solver update into staging), worst hold +0.042 ns (fast, capture macro 5 A_DIN) | +0.363 / +0.048 ns | sign-off slack, 36 of 36 |
| Setup by clock, slow | 0 | cal +0.410, smp +0.829, reg +3.870 ns | +0.735, +1.119, +3.471 | sign-off slack |
| Clock-gate enables, both modes | 0 | setup +3.102 ns, hold +0.481 ns | (timed, not quoted) | sign-off slack report |
| Recovery and removal on every reset flop | 0 | met | met | sign-off slack |
| Reset release across its domain | one cycle | smp 3.061 ns of 8, cal 6.359 of 10, reg 7.170 of 20 | 4.163, 6.902, 8.793 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.560, cal 2.308, reg 1.668 ns | 1.640, 2.454, 1.686 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.255 / 0.291 / 0.072 ns | 0.367 / 0.284 / 0.092 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.406 / 0.310 ns | 2.567 / 0.449 | `make check-clock-tree` |
| Starting utilization | 62% +/- 1 point | 61.94% (placed 63.31%, routed 64.61%) | 60.42%, not met | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.135%, VSS 0.118% | 0.140 / 0.126% | sign-off ir |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16, shift simulated on the routed netlist | 16 | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** / 17 of 20: not met | 25 of 30 / 17 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 (run 54) | pass | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.412 ns late, 0.184 ns early (fast binds, run 54) | 0.525 ns late, 0.226 ns early | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.3% | 98.2% / 97.3% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 110,866 | 110,866 | sign-off size; synthesis |
| Die area | at most 5,030,000 um2 | 5,016,834.1 um2 | 5,141,334.6 um2 (goal then 5,141,335) | sign-off goals |

## What is closed and what is open

Closed in release 5.0:

- The starting utilization: 61.94% on an outline derived from the gated
  netlist, against 60.42% at release 4.0 (`doc/specification.rst`, section
  13.1), with the die-area goal of 5,030,000 um2 met.
- The floorplan redesigned for the new die: bands, capture macro row and
  channels, bins and terms macros, south and west pins and supply straps.
  The plan was reviewed before layout: findings K1 to K6
  (`doc/design_review.rst`), each with its fix and the run that covers it.
- Placement fences hold the bands in the first global placement, in place
  of the scripted move of cells after it. The placer closes a fence to every
  cell outside it, so the fenced placement is not timing-driven and the
  fences are removed before timing-driven placement.
- Three flow faults found on the new die and mended: the capture macro row
  against the routing tracks (K6), the tie net of the terms macro's BIST
  inputs (slew) and the diodes at SRAM inputs (antenna). The hand-off
  read-back now compares the LEF size with the die in database units, since
  it failed on 1776.6 against 1776.60 um.
- Every insertion delay, three of the four skews, the reset release of every
  domain, the IR drop and the power are better than at release 4.0. The
  margins that fell, with their causes, are in `runs/47_outline50.rst`,
  section 3.
- The unit enable in the group-gate enables: the internal top's clock_stop
  run now times aborts onto a capture read and a terms read, and fails with
  the unit enable taken out of those gates. For the five other kinds the
  test plan (section 5) shows from the RTL that the case cannot arise.
- The own clock-gate enable check was removed. The sign-off slack check
  times every gate enable, and run 53's report is quoted above.
- The sign-off command gave SIGNOFF PASS with the die-area and power goals
  and the record (run 53), and `make signoff` from a clean checkout of the
  release commit passed, sign-off command and every own check (run 54).
- `.ci/run` from a fresh clone of `0f1a09a`, whose code and checks are
  those of `630f8b7`, passed with an empty HOME in 1,173 s, each own check
  failing on its planted input as it should (`runs/47_outline50.rst`).

Open:

- **The release bar for mutants at the ports is not met.** The main bench
  catches 25 of 30 against 26 (test plan, section 6.4). Survivor 5 is
  equivalent and survivor 22 is left without effect by the divider count
  bound that `make check-solver-count` proves, but the command's bounded
  proofs end on both without a verdict, and mutants 14, 18 and 23 reach only
  the internal top. The main bench is locked, so no port run could be added.
  The item stands in `signoff/pending` as a fault of the proof bound.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000 (design review, G1).
- The kit's extra DRC rules and the density rules were not run, and the
  kit's SRAMs are black boxes in DRC and LVS.
- The IR drop along the block's own straps is not measured, because the
  sign-off holds every strap end at the supply.
- One nominal SPEF serves every corner. The stand-alone SDCs give port
  delays against one register clock pin of each clock, so they hold for
  this netlist only.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench, mutants and coverage checks, the
model and unit tests, the project's checks with their failing inputs, the
random-start runs, the divider count proof, the flow at full size through
detailed routing and the ECO, `signoff run --early` on the placed DEF, the
routed-layout and clock-tree checks, the equivalence proof of the routed
netlist and the four-state netlist runs. `make signoff` builds from a clean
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
| `tools/` | tool command lines, synthesis script, tool notes |
