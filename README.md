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

![Routed layout, run 43](doc/images/routed_run43.png)

Routed layout of run 43, release 4.0, on the 2,857.44 um x 1,799.28 um die
of release 3.0: the evaluator lanes along the south edge under their pins,
the seven turned capture macros with their channels, and the calibration
units with the bins and terms macros in the north band.

## Releases

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `4fba3df` | signed off (runs 19 and 20) | `make signoff` in a checkout of that commit |
| 1.1 | `618b2a0` | signed off: ECO 1 on the 1.0 layout (runs 21 to 24) | `make signoff` in a checkout of that commit, which builds 1.0 and then ECO 1 |
| 2.0 | `2d75f0a` | signed off: `make signoff` and the release run, SIGNOFF PASS (runs 32 and 33) | `make signoff` in a checkout of that commit, then the release run below |
| 3.0 | `f2e516e` | not signed off: `make signoff` gives SIGNOFF PASS (run 37); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 38) | `make signoff` in a checkout of that commit, then the release run below |
| 4.0 | `27b3bdf` | not signed off: `make signoff` gives SIGNOFF PASS, with every own check passing but the starting utilization (run 45); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 46) | `make signoff` in a checkout of that commit, then the release run below |

Release 4.0 (commit `27b3bdf`) adds 52 register-group clock gates to the
five unit gates of release 3.0, with the same function at every port, and
lays the block out again on the 3.0 outline. The workload power at the
typical corner falls from 93.62 mW to 72.99 mW against the goal of 80 mW.
From a clean checkout of that commit, `make signoff THREADS=8` ended in
2,279 s with SIGNOFF PASS from the sign-off command, its power goal and
record included, and with every own check passing except the starting
utilization, 60.42% against 62% +/- 1 point on the kept outline (run 45).
The release run of the sign-off command in the same checkout failed on one
check only, the mutants bar at the ports, 25 of 30 against 26 (run 46).
Both items stay open (below), so release 4.0 is not signed off. Release
2.0 remains the last release signed off under the release bars. Later
commits change only documents and records.

## Targets and measured results

The figures of release 4.0 in the table below come from the recorded run of
the sign-off command (run 44) where the command measures them, and from the
project's own checks on the same layout (run 43), both in
`runs/39_clock_gates.rst`. Runs 45 and 46 rebuilt that layout byte for byte from a clean checkout of `27b3bdf` and gave the same figures. Timing is the sign-off command's, on its
own extraction, at every corner in both modes.

| Target | Limit | Release 4.0 | Release 3.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10) | 8 cycles | 8 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 9,880 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 21 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 43,134 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Power, workload run, typical corner | at most 80 mW | 72.99 mW (sequential 37.1, clock 11.7) | 93.62 mW (52.6, 17.3) | sign-off power, goal |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.363 ns (slow, cal_stop_req input), worst hold +0.048 ns (fast) | +0.229 / +0.051 ns | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | met | sign-off slack |
| Reset release across its domain | one cycle | smp 4.163 ns of 8, cal 6.902 of 10, reg 8.793 of 20 | 3.744, 8.866, 10.007 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.640, cal 2.454, reg 1.686 ns | 1.468, 2.190, 1.638 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.367 / 0.284 / 0.092 ns | 0.261 / 0.230 / 0.053 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.567 / 0.449 ns | 2.318 / 0.279 | `make check-clock-tree` |
| Starting utilization | 62% | **60.42%** (placed 61.92%, routed 63.74%): not met, outline kept | 61.87% | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.140%, VSS 0.126% | 0.134 / 0.127% | sign-off ir |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16, shift simulated on the routed netlist | 16 of 756 to 1,010 flip-flops | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** / 17 of 20: not met | 25 of 30 / 17 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 | pass | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.525 ns late, 0.226 ns early (fast binds) | 0.438 ns late, 0.163 ns early | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.3% | 98.2% / 97.5% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 110,866 | 119,484 | sign-off size; synthesis |
| Die area | at most 5,141,335 um2 | 5,141,334.6 um2 | 5,141,334.6 um2 | sign-off goals |

## What is closed and what is open

Closed in release 4.0:

- Clock gates at the register groups that hold their value in most cycles
  (specification, section 9.4): both banks of every lane, the capture write
  and read words of every macro, the pass coefficients and bin buffer of
  every Goertzel engine, the normal-equation datapath and term register, the
  solver's register file and staging bank, the shadow and the store. The
  group gates of the calibration units take their unit's enable, so they
  are closed while cal_stop_ack is 1. The reason for each is the split of
  the 3.0 power by register group (`runs/36_power_by_group.rst`).
- The power goal: 72.99 mW against 80 mW (run 44), from 93.62 mW.
- The capture read registers stand level with their macro pins. The worst
  capture read, +0.229 ns at sign-off in release 3.0, is +2.070 ns by the
  flow's timer on run 43, and the worst cal_clk path at sign-off is now a
  Goertzel multiply at +0.735 ns (run 44). The cal reset release fell from
  8.866 ns to 6.902 ns of 10, with the synchronizer at the centre of its
  pins and the reset nets buffered afresh.
- The whole flow to GDS with no global-route overflow at routing, no router
  or antenna violation, every mode and corner met, and every gate enable
  met in both modes. The sign-off command gave SIGNOFF PASS on it with the
  record (run 44).
- The gating plan was reviewed against the requirements: five minor
  findings, J1 to J5 (`doc/design_review.rst`). J2 removed the eight
  operand gates, which opened in nearly every cycle, and J4 put the capture
  word gates into the channels.
- The internal top checks every gate: its count, its pause, that a
  calibration group gate opens only with its unit gate, and SCE.
- Every own check on the layout, each seen to fail on its planted input,
  except the starting utilization below.
- `.ci/run` from a fresh clone of `2322b83`, whose code and checks are
  those of `27b3bdf`, passed with an empty HOME in 1,251 s
  (`runs/39_clock_gates.rst`).

Open:

- **The starting utilization is 60.42%, under the 62% +/- 1 point of the
  floorplan target.** Release 4.0 keeps the 3.0 outline, which 62% gave for
  119,484 cells, and the clock gates took the load-enable multiplexers out
  of the netlist (110,875 cells). The item stands in `signoff/pending`.
- **The release bar for mutants at the ports is not met.** The main bench
  catches 25 of 30 against 26 (test plan, section 6.4). Survivor 5 is
  equivalent and survivor 22 is left without effect by the divider count
  bound that `make check-solver-count` proves, but the command's bounded
  proofs end on both without a verdict, and mutants 14, 18 and 23 reach only
  the internal top. The main bench is locked, so no port run could be added.
  The item stands in `signoff/pending` as a fault of the proof bound.
- The unit enable in the enable of each calibration group gate is not
  tested: no group's own load condition is 1 outside its unit's cycles in
  the runs of the internal top (test plan, section 5).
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
routed-layout, clock-tree and clock-gate enable checks, the equivalence proof of the routed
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
