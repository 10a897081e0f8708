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

![Routed layout, run 61](doc/images/routed_run61.png)

Routed layout of run 61, release 6.0, on the 2,823.84 um x 1,776.60 um die
of release 5.0: the evaluator lanes along the south edge under their pins,
the seven turned capture macros with their channels, and the calibration
units with the bins and terms macros in the north band. 89 clusters of
spare cells for metal-only changes lie on a grid over the south and north
bands (`doc/specification.rst`, section 13.6). The route-stage global-route
congestion of the same layout, with its scale, is in
`doc/images/congestion_run61.png`: the router ended with no overflow, and
the busiest tile of 3 x 3 gcells uses 103.5% of its adjusted capacity (449
of 434 tracks at x 1,253 um, y 1,145 um, above channel 2_3), with the 99th
percentile at 81%.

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

Release 6.0 keeps the outline, pins, macro positions, supply straps and RTL
of release 5.0 and adds 89 clusters of spare cells for metal-only changes:
1,602 cells and 24,706.7 um2, 1.40% of the standard-cell area, with one
reset flip-flop of each domain in every cluster and every register within
190 um of a cluster outside the capture channels. A scripted trial wired
one spare of each kind into the routed layout and routed 35 nets again in
under 7 s, with no router or antenna violation and only metal and vias
changed (`runs/56_spares.rst`, section 4). It also takes back the margins
that release 5.0 gave up: the store-to-staging hold delay now sits on the
store's branch ahead of the staging multiplexers, the register-reset flags
sit by reg_rst_n's pin and in their readers' band, and the ECO's hold
repair keeps a measured margin at the SRAM inputs.

From a clean checkout of commit `9651f53`, `make signoff THREADS=8` ended in
2,190 s with SIGNOFF PASS from the sign-off command, its die-area and power
goals and record included, and with every own check passing (run 63). It
rebuilt the layout of run 61 byte for byte. The release run of the sign-off
command in the same checkout failed on one check only, the mutants bar at
the ports, 25 of 30 against 26, with the same draw and survivors as release
5.0 (run 64). That item stays open (below), so release 6.0 is not signed off
under the release bars. Release 2.0 remains the last release signed off
under them. Later commits change documents and records, the trial's
scratch configuration, and two planted check inputs, the floorplan check's
bad DEF and a planted SDC of `make handoff-readback-bad`, none of which
`make signoff` runs.

## Targets and measured results

The figures of release 6.0 in the table below come from the recorded run of
the sign-off command (run 62) where the command measures them, and from the
project's own checks on the same layout (run 61), both in
`runs/56_spares.rst`. Run 63 rebuilt that layout byte for byte from a clean checkout of `9651f53` and gave the same figures. Timing is the sign-off command's, on
its own extraction, at every corner in both modes. The release 5.0 column is
from runs 52 to 54.

| Target | Limit | Release 6.0 | Release 5.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10) | 8 cycles | 8 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 9,880 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 21 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 43,134 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Power, workload run, typical corner | at most 80 mW | 71.57 mW (sequential 37.02, clock 11.04) | 71.94 mW (37.05, 11.61) | sign-off power, goal |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.638 ns (slow, cal_stop_req into its synchronizer), worst hold +0.086 ns (fast, capture macro 6 A_DIN) | +0.410 / +0.042 ns | sign-off slack, 36 of 36 |
| Setup by clock, slow | 0 | cal +0.726, smp +1.075, reg +4.329 ns | +0.410, +0.829, +3.870 | sign-off slack |
| Setup and hold at the ports, slow | 0 | cal_stop_ack output +1.941 ns, cor_data output hold +0.694 ns | +1.923 / +0.847 | sign-off slack |
| Clock-gate enables, both modes | 0 | setup +3.227 ns, hold +0.470 ns | +3.102 / +0.481 | sign-off slack report |
| Recovery and removal on every reset flop | 0 | recovery +1.520 ns, removal +0.269 ns | +0.641 ns (recovery) | sign-off slack |
| Reset release across its domain | one cycle | smp 3.855 ns of 8, cal 6.850 of 10, reg 5.876 of 20 | 3.061, 6.359, 7.170 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.471, cal 2.166, reg 2.011 ns | 1.560, 2.308, 1.668 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.285 / 0.308 / 0.067 ns | 0.255 / 0.291 / 0.072 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.611 / 0.376 ns | 2.406 / 0.310 | `make check-clock-tree` |
| Starting utilization | 62% +/- 1 point | 61.94% (62.44% with spares; placed 63.82%, routed 65.24%) | 61.94% (63.31%, 64.61%) | `make check-utilization` |
| Spare cells | 1% to 2% of cell area | 1,602 cells, 24,706.7 um2, 1.40% | none | `flow/spare_list.py` |
| Static IR drop | 3% per rail | VDD 0.128%, VSS 0.119% | 0.135 / 0.118% | sign-off ir |
| Wire length | (reported) | 6,250,083 um | 6,330,920 um | sign-off routing |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16, shift simulated on the routed netlist | 16 | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** / 17 of 20: not met (run 64) | 25 of 30 / 17 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 (run 63) | pass | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.396 ns late, 0.184 ns early (fast binds, run 63) | 0.412 ns late, 0.184 ns early | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.3% | 98.2% / 97.3% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 110,866 | 110,866 | sign-off size; synthesis |
| Die area | at most 5,030,000 um2 | 5,016,834.1 um2 | 5,016,834.1 um2 | sign-off goals |

## What is closed and what is open

Closed in release 6.0:

- Spare cells for metal-only changes: 89 clusters derived from the fixes
  that the control units would most likely need, on a grid of two columns
  to a lane slice, clear of the macro halos, the capture channels and their
  mouths (`doc/specification.rst`, section 13.6). The plan was reviewed
  before layout: findings L1 to L8 (`doc/design_review.rst`), each with its
  fix and the run that covers it.
- The spare list (name, master, cluster, domain, place) is a hand-off view,
  written by `flow/spare_list.py` from the final layout, which also holds
  every register within 190 um of a cluster in the bands and 500 um in the
  channels. The release layout's list is `doc/taimen_hdc_spares.csv`.
- A scripted trial of a metal-only change (`make spare-trial`, with the
  scratch configuration `signoff/taimen_hdc_spare_trial.toml`): one spare of
  each kind wired in, 35 nets routed again, no router or antenna violation,
  and the sign-off's frozen check on base layers, placement, pins, outline,
  ports and clock tree. The trial is not released.
- cal_clk setup at sign-off from +0.410 ns to +0.726 ns: the store-to-staging
  hold delay is on the store's branch, and the update paths into staging
  have +1.185 ns. Recovery from +0.641 ns to +1.520 ns: the register-reset
  flags are placed by reg_rst_n's pin and in their readers' band. Hold from
  +0.042 ns to +0.086 ns: the ECO keeps 0.05 ns more at the SRAM clock pins,
  the gap measured between its timer and the sign-off (`runs/hold_margin.csv`).
- The paths and causes of the output setup of cal_stop_ack and the output
  hold of cor_data that release 5.0 lost (`runs/56_spares.rst`, section 3.4).
- Two flow faults found with the spares: a router violation at capture
  macro 3's pins, now cured by routing the nets of a violation again first,
  and a slew fault left by the ECO's hold repair, now repaired after it.
- The congestion picture has a scale, and its caption gives the overflow
  and the busiest tile.
- The sign-off command gave SIGNOFF PASS with the die-area and power goals
  and the record (run 62), and `make signoff` from a clean checkout of the
  release commit passed, sign-off command and every own check (run 63). The
  five planted-input targets outside CI each refused their input on that
  build.
- `.ci/run` from fresh clones with an empty HOME passed at `af989f5` in
  1,198 s and at `fecb2d1` in 1,141 s, whose code and checks are those of
  `9651f53` with one more planted case each of the floorplan check and the
  hand-off read-back, each own check failing on its planted input as it
  should (`runs/56_spares.rst`).

Open:

- **The release bar for mutants at the ports is not met.** The main
  bench catches 25 of 30 against 26 in the release run of release 6.0 (run
  64), with the same draw and survivors as release 5.0 (test plan, section
  6.4). Survivor 5 is equivalent and survivor 22 is left without effect by
  the divider count bound that `make check-solver-count` proves, but the
  command's bounded proofs end on both without a verdict, and mutants 14, 18
  and 23 reach only the internal top. The main bench is locked, so no port
  run could be added. The item stands in `signoff/pending` as a fault of the
  proof bound.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000 (design review, G1).
- The kit's extra DRC rules and the density rules were not run, and the
  kit's SRAMs are black boxes in DRC and LVS.
- The IR drop along the block's own straps is not measured, because the
  sign-off holds every strap end at the supply.
- One nominal SPEF serves every corner. The stand-alone SDCs give port
  delays against one register clock pin of each clock, so they hold for
  this netlist only.
- Several figures fell against release 5.0, each within its limit: the
  scan_clk tree (2.611 ns against 2.7), the smp and cal skews, the smp and
  cal reset release and the cor_data output hold (`runs/56_spares.rst`,
  section 3).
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
