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
(see `runs/order_from_cell_count.rst`).

![Routed layout, run 35](doc/images/routed_run35.png)

Routed layout of run 35 on the 2,857.44 um x 1,799.28 um die of release 3.0:
the evaluator lanes along the south edge under their pins, the seven turned
capture macros with their channels, and the calibration units with the bins
and terms macros in the north band.

## Releases

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `4fba3df` | signed off (runs 19 and 20) | `make signoff` in a checkout of that commit |
| 1.1 | `618b2a0` | signed off: ECO 1 on the 1.0 layout (runs 21 to 24) | `make signoff` in a checkout of that commit, which builds 1.0 and then ECO 1 |
| 2.0 | `2d75f0a` | signed off: `make signoff` and the release run, SIGNOFF PASS (runs 32 and 33) | `make signoff` in a checkout of that commit, then the release run below |
| 3.0 | `f2e516e` | not signed off: `make signoff` gives SIGNOFF PASS (run 37); the release run fails on the mutants bar at the ports, 25 of 30 against 26 (run 38) | `make signoff` in a checkout of that commit, then the release run below |

Release 3.0 (commit `f2e516e`) builds the block at `ORDER` = 4 on a new
outline of 2,857.44 um x 1,799.28 um. From a clean checkout of that commit,
`make signoff THREADS=8` ended with SIGNOFF PASS and every own check
passing in 1,671 s (run 37). The release run of the sign-off command in the
same checkout failed on one check only: the main bench catches 25 of 30
mutants at the ports against the release bar of 26 (run 38,
`runs/37_release30.rst`). The item stays open (below). Release 2.0 remains
the last release signed off under the release bars. Later commits change
only documents and records.

## Targets and measured results

The figures of release 3.0 in the table below come from the recorded run of
the sign-off command (run 36) where the command measures them, and from the
project's own checks on the same layout (run 35), both in
`runs/34_order4_layout.rst`. Runs 37 and 38 rebuilt that layout byte for
byte from a clean checkout of `f2e516e` and gave the same figures
(`runs/37_release30.rst`). Timing is the sign-off command's, on its own
extraction, at every corner in both modes.

| Target | Limit | Release 3.0 | Release 2.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10 at 3.0, 8 at 2.0) | 8 cycles | 6 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 8,494 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 20 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 38,975 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.229 ns (slow, cal_clk), worst hold +0.051 ns (fast) | +0.895 / +0.051 ns | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | met | sign-off slack |
| Reset release across its domain | one cycle | smp 3.744 ns of 8, cal 8.866 of 10, reg 10.007 of 20 | smp 4.82, cal 8.53, reg 8.12 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.468, cal 2.190, reg 1.638 ns | 1.341, 2.025, 1.518 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.261 / 0.230 / 0.053 ns | 0.272 / 0.267 / 0.035 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.318 / 0.279 ns | 2.245 / 0.309 | `make check-clock-tree` |
| Starting utilization | 62% | 61.87% (placed 63.21%, routed 64.56%) | 61.45% | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.134%, VSS 0.127% | 0.127 / 0.117% | sign-off ir |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16 of 756 to 1,010 flip-flops, shift simulated on the routed netlist | 16 of 609 to 722 | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 (run 37) | 29 of 30 / 18 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** (run 38; 24 where the proof of mutant 5 runs out) / 17 of 20: not met | 26 of 30 / 18 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 | pass, seeds 1, 2 and 3 | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.438 ns late, 0.163 ns early (fast binds) | 0.404 / 0.184 ns | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.5% | 97.5% / 96.6% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 119,484 (evaluator 40,785, bank 49,672, solver 14,120) | 83,710 | sign-off size; synthesis |
| Die area | at most 5,141,335 um2 (the derived outline) | 5,141,334.6 um2 | 4,316,124 um2 | sign-off goals |
| Power, workload run, typical corner | | 93.62 mW | 69.92 mW | sign-off power |

## What is closed and what is open

Closed in release 3.0:

- The block at `ORDER` = 4, the legal value nearest the planned 115,000
  cells (119,484 at synthesis), with the fourth-power term in every lane,
  eight Goertzel engines of one lane each, and no other RTL change.
- The outline derived again at 62% and 1.6:1 from the scan stage
  (specification, section 13.1), 2,857.44 um x 1,799.28 um, with its
  area as a goal of the sign-off configuration, and the floorplan designed
  again for it (sections 13.2 to 13.4). After the first global placement,
  cells of the calibration and register units that fall into the south band,
  and evaluator cells that fall into the north band, are moved back to their
  bands (run 34 to run 35).
- The whole flow to GDS with no global-route overflow at routing, no router
  or antenna violation, and every mode and corner met. The sign-off command
  gave SIGNOFF PASS on it with the record (run 36), and `make signoff`
  from a clean checkout of `f2e516e` rebuilt it byte for byte with SIGNOFF
  PASS and every own check passing (run 37).
- The plan at `ORDER` = 4 was reviewed against the requirements. Its seven
  minor findings, H1 to H7, and their fixes, all in the documents, are in
  `doc/design_review.rst`.
- Every own check on that layout: floorplan, routed layout, clock trees,
  utilization, reset release, latency, scan shift, equivalence, four-state
  on the RTL and on the netlist at seeds 1 to 3, random starts, accumulator
  start, the divider count proof, phase tolerance, the hand-off read-back
  and the coefficient copies, each seen to fail on its planted input.
- `make ci` from a fresh clone of `e2572fb`, whose code and checks are
  those of `f2e516e`, passed with an empty HOME in 837 s
  (`runs/37_release30.rst`).
- The bench gained the large_start run, which catches mutant 2 of the
  `ORDER` = 4 draw at the ports (`doc/testplan.rst` sections 2.10 and 6.3).

Open:

- **The release bar for mutants at the ports is not met, so release 3.0 is
  not signed off.** The main bench catches 25 of 30 mutants where the
  sign-off proves mutant 5 equivalent (runs 37 and 38), and 24 where that
  proof runs out at its bound of 20 s of processor time (runs 35 and 36),
  against 26. Survivors 22 and 29 change no output at
  `ORDER` = 4, and mutants 13, 18 and 23, which only the internal top
  catches, cannot be seen at the ports (`doc/testplan.rst` section 6.3).
  The sign-off's bounded proofs end without a verdict on 22 and 29, while
  `make check-solver-count` proves the bound that leaves mutant 22 without
  effect. The item stands in `signoff/pending` as a fault of the proof
  bound, so a release run of the sign-off command fails on it (run 38).
  Three attempts were made at the count, listed in `runs/37_release30.rst`.
- At placement, global routing with placement's tighter layer adjustments
  leaves 24 gcell edges one track over in the north band, between the bins
  and terms macros, all with free tracks (run 35). The route stage's global
  route has no overflow, and detailed routing ends with no violation.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000 (design review, G1). `ORDER` = 5 takes 174,093 cells at
  synthesis, further from the planned size than `ORDER` = 4.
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
