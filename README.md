# Taimen-HDC

Taimen-HDC is a harmonic-distortion corrector for a 1.0 GS/s converter, as one
hardened block (`taimen_hdc`) in IHP SG13G2. Every 125 MHz sample cycle it
takes eight 12-bit samples, applies each lane's inverse polynomial and sends
eight 16-bit corrected samples. A calibration engine on its own clock captures
512 cycles of a reference tone into seven two-port SRAMs, measures the residual
harmonics with Goertzel filters, solves each phase's normal equations by
LDL^T and commits a damped update to all lanes at one sample edge. The sample,
calibration and register clocks are stopped and reset independently. The
block is built at `ORDER` = 3 (see `runs/order_from_cell_count.rst`).

![Routed layout, run 16](doc/images/routed_run16.png)

Routed layout of run 16: the evaluator lanes along the south edge under
their pins, the seven turned capture macros with their channels, and the
calibration units with the bins and terms macros in the north band.

## Targets and measured results

The figures come from run 16 (`make gds VARIANT=run16`, the scripts of
commit `e3bf2a3`) and from the whole sign-off run on it
(`runs/16_signoff.rst`), except where another source is named. Timing is the
sign-off command's, on its own extraction, at every corner in both modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per sample cycle | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles (RTL), 6 register stages in every lane (routed netlist) | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 4,376 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 19 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 18,396 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass | sign-off gatesim, 18 of 18 |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.196 ns, worst hold +0.049 ns | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | sign-off slack |
| Reset release across its domain | one cycle | smp 3.03 ns of 8, cal 9.30 of 10 (recovery +2.41), reg 5.29 of 20 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.436, cal 2.435 (from its west-edge pin), reg 1.482 ns | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.258 / 0.190 / 0.023 ns | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | **3.746 / 1.551 ns, missed** | `make check-clock-tree` |
| Starting utilization | 62% | 61.83% (placed 63.44%, routed 65.06%) | `make check-utilization` |
| Static IR drop | 3% per rail | 0.13%, 1.55 mV (block pins as sources) | sign-off ir |
| Port buffers, slew, capacitance, fanout | none over | none | sign-off electrical |
| Router violations, DRC (main, back-end and well rules), LVS | 0 | 0, pass, pass | sign-off routing, drc, lvs |
| Scan chains | 16, one domain each | 16 of 648 to 735 flip-flops, shift simulated on the routed netlist | `make scan-shift` |
| Routed netlist against the RTL | equal | proved | `make equivalence` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | **25 / 18, missed** | sign-off mutants |
| Lines and branches covered | 90% | 97.5% / 96.6% | sign-off coverage |
| Cells at synthesis | about 115,000 planned | 133,484 | sign-off size |
| Power, workload run | | 81.2 mW | sign-off power |

## RTL freeze

The RTL is frozen as it stands since commit `daa1acc` (ORDER = 3), the RTL
of runs 05 to 16. Later RTL changes need a reason from a report, a review or
a failing test. The measured areas and the
outline that 62% utilization at 1.6:1 gives are listed below
(`doc/specification.rst` section 13.1).

| Item | Value |
|---|---|
| Standard-cell area, synthesized with scan flip-flops | 1,865,999.7 um2 (133,484 cells) |
| Macro area, nine SRAMs | 1,275,503.3 um2 |
| Core at 62%, 1.6:1 | 2,847.3 um x 1,779.6 um, 5,066,940 um2 |
| Frozen outline (die) | 2,880 um x 1,800 um, 5,184,000 um2 |
| Core of the frozen outline | 2,859.84 um x 1,776.6 um, 5,080,792 um2, 61.8% |

## What is closed and what is open

Closed at this commit:

- The specification, interface, review table and test plan (`doc/`), the
  bit-exact model (`model/`), the RTL at full size, and the self-checking
  testbench with nine runs.
- The flow from synthesis to GDS at full size, with a checkpoint per stage:
  synthesis, floorplan, scan flip-flops, power grid, placement with port
  buffers, scan stitching (16 chains), clock trees, routing, an ECO on the
  extracted routed layout, the GDS merge and the hand-off views (`make
  handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, DEF, SDC for both
  modes).
- The whole sign-off command ran on run 16 in both modes and at every
  corner. `make signoff` from a clean checkout of commit `0c3d0ee` rebuilt
  the same layout and ended with SIGNOFF OPEN: 29 checks passed, and
  mutants, the one open check, stands in `signoff/pending`
  (`runs/16_signoff.rst`).
- The project's own checks, each seen to fail on its planted input: floorplan,
  routed layout, clock trees, utilization, reset release, latency, scan shift,
  four-state, and the equivalence proof.
- CI runs the flow at full size through detailed routing and the ECO, the
  routed-layout check and the equivalence proof. It passed from a fresh
  clone with an empty HOME at commit `16529de`, in about 25 minutes on five
  cores, and reproduced run 16's timing exactly.

Open:

- **The design is not signed off.** SIGNOFF PASS has not been reached.
- Mutants: 25 of 30 caught against 26 (83.3%, bar 85%). The five survivors
  of this draw change nothing a port can see (`doc/testplan.rst` section 6),
  so this draw allows at most 25.
- The scan_clk tree misses its insertion and skew limits at slow
  (3.746 ns and 1.551 ns). scan_clk reaches the three root muxes over a net
  that repair buffered as data, and the cal root mux sits mid-die. Every
  functional tree meets its limits. This stands in `signoff/pending` under
  the key `clock_tree`.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as
  at a release of this size): one of their parts had not finished after 90
  minutes. The main, back-end and well rules passed.
- The clock_stop run fails from one random start (`doc/testplan.rst`
  section 5).
- The Goertzel bank and the solver are about twice their planned size, which
  is why ORDER is 3 and not the planned 5 (`runs/order_from_cell_count.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench, mutants and coverage checks, the
model and unit tests, the project's checks with their failing inputs, the
flow at full size through detailed routing and the ECO, `signoff run --early`
on the placed DEF, the routed-layout check and the equivalence proof of the
routed netlist. `make signoff` builds from a clean checkout to GDS and the
hand-off views, then runs the whole sign-off command and every own check.
`THREADS` sets the thread count (8 by default), `ORDER` the size and
`VARIANT` the build folder.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, Python 3 with NumPy, and the machine's sign-off command `signoff`.
The sign-off command is the project's sign-off: only its SIGNOFF PASS counts
as signed off. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step each runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state bench, scan shift bench |
| `model/` | bit-exact reference model, case generators, model test |
| `tests/` | committed cases and unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one layout script per stage, and the settings |
| `checks/` | the project's own checks and their failing inputs |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, test plan, integration notes |
| `tools/` | tool command lines, synthesis script, tool notes |
