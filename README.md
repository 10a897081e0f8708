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

![Routed layout, run 67](doc/images/routed_run67.png)

Routed layout of run 67, release 7.0, on the 2,823.84 um x 1,776.60 um die
of release 5.0: the evaluator lanes along the south edge under their pins,
the seven turned capture macros with their channels, and the calibration
units with the bins and terms macros in the north band. 89 clusters of
spare cells for metal-only changes lie on a grid over the south and north
bands (`doc/specification.rst`, section 13.6). The global-route congestion
of its placement, with its scale, is in `doc/images/congestion_run65.png`
(run 65's placement, which run 67 shares). That global route ended one
track over on one gcell, and the busiest tile of 3 x 3 gcells uses 114.2%
of its adjusted capacity (423 of 370 tracks at x 1,858 um, y 1,123 um),
with the 99th percentile at 92%. The route stage's own global route ended
with no overflow, and detailed routing with no violation.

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

Release 7.0 mends two faults of calibration control that release 6.0 had at
every legal `ORDER`. A sample-clock stop, a register reset, or a sample
reset before the capture, seen while calibration was paused for a stop of
cal_clk, was lost when its flag cleared within the pause, and the iteration
went on and committed. It is now held and aborts the iteration when the
pause ends. A calibration commit whose request reached the coefficient
store at the edge of a COMMIT write was taken before the software set. A
software commit now counts as pending from that edge, so the calibration
commit is dropped with CAL_DROP. Unit testbenches of both (`make ci`) fail
on the RTL of release 6.0 and pass on 7.0 (test plan, section 9). The block
is laid out again from synthesis with the outline, pins, macro positions,
straps and spare cells of release 6.0. The ECO stage now has OpenROAD check
the routed layout's antennas, because the router's own check passed one
SRAM pin at a ratio of 270 against 200 (`runs/65_pause_events.rst`).

From a clean checkout of commit `beffeec`, `make signoff THREADS=8` ended in
2,760 s with SIGNOFF PASS from the sign-off command, its die-area and power
goals and record included, and with every own check passing (run 69). It
rebuilt the layout of run 67 byte for byte. The release run of the sign-off
command in the same checkout failed on one check only, the mutants bar at
the ports, 25 of 30 against 26, with the same draw and survivors as
releases 5.0 and 6.0 (run 70). That item stays open (below), so release 7.0
is not signed off under the release bars. Release 2.0 remains the last
release signed off under them. Later commits change documents and records,
the text of the pending row for the mutants bar, and the failure that `make
four-state-netlist-bad`, which only CI runs, expects of its planted
netlist. None of them changes what `make signoff` builds or measures.

## Targets and measured results

The figures of release 7.0 in the table below come from the recorded run of
the sign-off command (run 68) where the command measures them, and from the
project's own checks on the same layout (run 67), both in
`runs/65_pause_events.rst`. Run 69 rebuilt that layout byte for byte from a clean checkout of `beffeec` and gave the same figures. Timing is the sign-off command's, on
its own extraction, at every corner in both modes. The release 6.0 column is
from runs 61 to 64.

| Target | Limit | Release 7.0 | Release 6.0 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 cycles (10) | 8 cycles | 8 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 9,880 cycles | 9,880 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 21 cycles | 21 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 43,134 cycles | 43,134 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 21 netlist runs | pass | sign-off gatesim |
| Power, workload run, typical corner | at most 80 mW | 72.42 mW (sequential 37.12, clock 11.66) | 71.57 mW (37.02, 11.04) | sign-off power, goal |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.267 ns (slow, cal_stop_req into its synchronizer), worst hold +0.091 ns (fast, capture macro 6 A_DIN) | +0.638 / +0.086 ns | sign-off slack, 36 of 36 |
| Setup by clock, slow | 0 | cal +0.672, smp +0.994, reg +3.719 ns | +0.726, +1.075, +4.329 | sign-off slack |
| Setup and hold at the ports, slow | 0 | cal_stop_ack output +1.983 ns, cor_data output hold +0.762 ns | +1.941 / +0.694 | sign-off slack |
| Clock-gate enables, both modes | 0 | setup +3.334 ns, hold +0.444 ns | +3.227 / +0.470 | sign-off slack report |
| Recovery and removal on every reset flop | 0 | recovery +1.538 ns, removal +0.255 ns | +1.520 / +0.269 ns | sign-off slack |
| Reset release across its domain | one cycle | smp 4.172 ns of 8, cal 6.222 of 10, reg 5.878 of 20 | 3.855, 6.850, 5.876 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.707, cal 2.333, reg 1.821 ns | 1.471, 2.166, 2.011 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.318 / 0.287 / 0.081 ns | 0.285 / 0.308 / 0.067 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.572 / 0.324 ns | 2.611 / 0.376 | `make check-clock-tree` |
| Starting utilization | 62% +/- 1 point | 61.93% (placed 63.83%, routed 65.36%) | 61.94% (63.82%, 65.24%) | `make check-utilization` |
| Spare cells | 1% to 2% of cell area | 1,602 cells, 24,706.7 um2, 1.40%, placed as in 6.0 | 1,602 cells, 1.40% | `flow/spare_list.py` |
| Static IR drop | 3% per rail | VDD 0.140%, VSS 0.119% | 0.128 / 0.119% | sign-off ir |
| Wire length | (reported) | 6,614,572 um | 6,250,083 um | sign-off routing |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16, one clock root each; shift simulated on the routed netlist | 16 | `make check-scan-chains`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | sign-off equiv; `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | **25 of 30** / 17 of 20: not met (run 70) | 25 of 30 / 17 of 20 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3 (run 69) | pass | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.403 ns late, 0.219 ns early (fast binds, run 67) | 0.396 ns late, 0.184 ns early | `make phase-tolerance` |
| Lines and branches covered | 90% | 98.2% / 97.3% | 98.2% / 97.3% | sign-off coverage |
| Cells at synthesis | at most 191,667 (1.5 x 127,778) | 110,634 | 110,866 | sign-off size; synthesis |
| Die area | at most 5,030,000 um2 | 5,016,834.1 um2 | 5,016,834.1 um2 | sign-off goals |

## What is closed and what is open

Closed in release 7.0:

- An event seen during a calibration pause is held and aborts the iteration
  when the pause ends (`doc/specification.rst`, section 12), and a software
  commit is pending from the edge of its COMMIT write (section 4.4). The
  unit testbenches `cal_pause` (96 cases) and `commit_race` (20 cases) fail
  on release 6.0's RTL (56 and 2 cases) and pass on 7.0. The bench figures
  are those of release 6.0.
- The ECO stage checks the routed layout's antennas with OpenROAD, as the
  sign-off does, and buffers each gate pin over the rule. The router's own
  check had passed A_ADDR[3] of capture macro 5 at 270 against 200.
- CI holds the layout that it builds to the starting utilization
  (`make check-utilization`) and its routed netlist to 16 continuous chains
  over every scan flip-flop, each on one functional clock root (`make
  check-scan-chains`), beside planted sparse, missing, mixed, broken and
  untraceable inputs that must be refused.
- The specification and the interface document give the tone bins at which
  calibration reduces the harmonics (every harmonic bin at least seven bins
  from DC), the stop point after a capture, the solver's zero operand and
  the order of its sums, the edges of the stop handshake and of the status
  after a commit, and what the power manager may do around a pause.
- The trial of a metal-only change (`make spare-trial`, with the scratch
  configuration `signoff/taimen_hdc_spare_trial.toml`) runs on the layout
  of release 7.0, and did so on run 67's: 35 nets routed again, no router
  or antenna violation, frozen 8 of 8 (`runs/65_pause_events.rst`,
  section 5). The trial is not released.
- `.ci/run` from a fresh clone of `3d171c7` with an empty HOME passed in
  1,705 s, at most 6.6 GB, with every planted input refused. A run at
  `0918b11` had failed on `make four-state-netlist-bad`, whose planted
  netlist was refused with reg_irq, not cal_stop_ack, as its first unknown
  output (`runs/65_pause_events.rst`, section 3.4).
- The five planted-input targets outside CI (`make check-routed-bad`, `check-clock-tree-bad`, `handoff-readback-bad`, `phase-tolerance-bad` and `scan-shift-bad`) each refused their input on run 69's build.

Open:

- **The release bar for mutants at the ports is not met.** The main
  bench catches 25 of 30 against 26 in the release run of release 7.0 (run
  70), with the same draw and survivors as releases 5.0 and 6.0 (test plan,
  sections 6.4 and 6.6). Survivor 5 is equivalent and survivor 22 is left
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
- Several figures fell against release 6.0, each within its limit: the
  worst setup (the cal_stop_req input budget, +0.267 ns), the smp and cal
  trees, the smp reset release and the wire length
  (`runs/65_pause_events.rst`, section 4).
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
