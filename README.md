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

![Routed layout, run 18](doc/images/routed_run18.png)

Routed layout of run 18: the evaluator lanes along the south edge under
their pins, the seven turned capture macros with their channels, and the
calibration units with the bins and terms macros in the north band. ECO 1
(run 21) changes only the wires of two nets in the solver's area
(`doc/images/eco1_change.png`).

## Targets and measured results

The released layout is that of ECO 1 (release 1.1, run 21,
`runs/21_eco1.rst`), a metal-only change of the routed layout of release
1.0. The figures come from run 18 (the layout scripts of commit `9e9e8df`,
made at 8 threads; `runs/17_clock_roots.rst`), from the whole sign-off run
on it (`runs/18_signoff.rst`), from the release run 19, `make signoff` at
commit `4fba3df`, which rebuilt the same layout (`runs/19_release.rst`), and
from the ECO's sign-off, run 21, at commit `2e741f1`, whose figures equal
run 18's except where the table names run 21, and from the ECO's release
run 23 at commit `618b2a0`. Timing is
the sign-off command's, on its own extraction, at every corner in both
modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per sample cycle | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles (RTL), 6 register stages in every lane (routed netlist) | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 4,376 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 19 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 18,396 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass | sign-off gatesim, 18 of 18 |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.496 ns (cal_clk, slow), worst hold +0.065 ns (smp_clk, fast) | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | sign-off slack |
| Reset release across its domain | one cycle | smp 2.77 ns of 8, cal 8.80 of 10 (recovery +2.85), reg 7.78 of 20 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.508, cal 2.456, reg 2.101 ns | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.197 / 0.315 / 0.103 ns | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.602 / 0.373 ns | `make check-clock-tree` |
| Starting utilization | 62% | 61.78% (placed 62.97%, routed 64.28%) | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.119% (1.42 mV), VSS 0.125% (1.50 mV), block pins as sources | sign-off ir |
| Port buffers, slew, capacitance, fanout | none over | none | sign-off electrical |
| Router violations, DRC (main, back-end and well rules), LVS | 0 | 0, pass, pass | sign-off routing, drc, lvs |
| Scan chains | 16, one domain each | 16 of 648 to 734 flip-flops (11,269 in all), shift simulated on the routed netlist | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | `make equivalence` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 1.0: 29 / 18 (ports alone: 26 / 18); ECO 1: 28 / 18 (ports alone: 26 / 18 in the release run, 25 where the proof of mutant 4 did not finish) | sign-off mutants, runs 19, 20, 21 and 23 |
| No control output unknown after reset, four-state, netlist | pass | ECO 1 routed netlist: clock_stop, calibration and resets pass from an all-unknown start; the 1.0 netlist fails | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.372 ns late, 0.201 ns early (fast corner binds) | `make phase-tolerance`, runs 18 and 21 |
| Lines and branches covered | 90% | 97.8% / 96.9% | sign-off coverage |
| Cells at synthesis | at most 230,000 (1.5 x 153,333) | 133,437 | sign-off size |
| Die area | at most 5,184,000 um2 | 5,184,000 um2 | sign-off goals |
| Power, workload run, typical corner | | 79.1 mW | sign-off power |

## RTL freeze

The RTL was frozen at commit `daa1acc` (ORDER = 3). One change followed,
with its reason: finding C1 of `doc/design_review.rst` (commit `4c4e5f7`)
removed select logic that served no function, 32 flip-flops with their
gates. The measured areas and the outline that 62% utilization at 1.6:1
gives are listed below (`doc/specification.rst` section 13.1).

| Item | Value |
|---|---|
| Standard-cell area with scan flip-flops, at freeze | 1,865,999.7 um2 (133,484 cells) |
| The same after finding C1 (run 18) | 1,863,332.6 um2 (133,437 cells) |
| Macro area, nine SRAMs | 1,275,503.3 um2 |
| Core at 62%, 1.6:1 | 2,847.3 um x 1,779.6 um, 5,066,940 um2 |
| Frozen outline (die) | 2,880 um x 1,800 um, 5,184,000 um2 |
| Core of the frozen outline | 2,859.84 um x 1,776.6 um, 5,080,792 um2, 61.8% |

## What is closed and what is open

**Release 1.0 is signed off.** `make signoff` from a clean checkout of
commit `4fba3df` (run 19, `runs/19_release.rst`) rebuilt the layout of run
18 byte for byte and ended with SIGNOFF PASS and every own check passing.
The release run of the sign-off (`signoff run --release`, run 20,
`runs/20_release_bar.rst`) also gave SIGNOFF PASS on that layout, with 26 of
30 mutants caught at the ports, exactly the bar. The release is tagged
`v1.0`.

**Release 1.1 is ECO 1 on release 1.0.** The 1.0 RTL, constraints and flow
are frozen, so the change is a patch (`eco/`) applied to a copy and a
scripted stage on the routed 1.0 database (`flow/eco1.tcl`), with its own
sign-off configuration (`signoff/taimen_hdc_eco1.toml`). `make signoff` from
a clean checkout of commit `08fca30` (run 22, `runs/22_release11.rst`)
rebuilt both layouts byte for byte and gave SIGNOFF PASS for release 1.0,
with every own check of release 1.0 and of ECO 1 passing, but the ECO's
sign-off command found its inputs missing (a make dependency, fixed in
`618b2a0`). `make eco1-signoff` in that checkout at `618b2a0` then gave SIGNOFF PASS
for ECO 1 (31 checks, record included). In the same checkout the release
run of the ECO's configuration with four cores,
`signoff run -j 4 signoff/taimen_hdc_eco1.toml --release` (run 23,
`runs/23_eco1_release.rst`), gave SIGNOFF PASS with 26 of 30 mutants caught
at the ports, exactly the bar. `make signoff` from a clean checkout of
`618b2a0` (run 24, `runs/24_release11_clean.rst`) then gave SIGNOFF PASS
for release 1.0 and for ECO 1 with every own check of both passing, in one
command. The release is tagged `v1.1`.

Closed:

- The specification, interface, review table, test plan and integration
  notes (`doc/`), the bit-exact model (`model/`), the RTL at full size, the
  self-checking testbench with nine runs at the ports, and an internal top
  that runs three of them with checkers on the clock gates and macro ports.
- The flow from synthesis to GDS at full size, with a checkpoint per stage:
  synthesis, floorplan, scan flip-flops, power grid, placement with the root
  muxes at their clock pins and the scan clock feed, scan stitching (16
  chains), clock trees, routing, an ECO on the extracted routed layout that
  also balances the scan clock feed, the GDS merge, and the hand-off views
  with their read-back (`make handoff`, now from the ECO 1 layout: GDS, LEF,
  Liberty at three corners, netlists, SPEF, DEF, stand-alone SDCs for both
  modes).
- The unknown start (finding E1 of `doc/design_review.rst`): the first
  unknown read into the solver state is the accumulator's sign bit, which
  has no reset, at the first operation of a solve. The conditional subtract
  is built as XOR gates on a zero addend, so the gate-level sum goes
  unknown, although runs that differ only in the accumulator's start value
  give identical traces (`make accumulator-start`). ECO 1 resets that one
  bit by moving one RESET_B pin, with no cell added or moved, and its routed
  netlist passes `make four-state-netlist` (`doc/testplan.rst` section 7).
- The ECO netlist is proved equal to the patched RTL, and the 1.0 netlist is
  told apart from it (`make eco1-equivalence eco1-equivalence-bad`).
- Every clock tree within its insertion and skew limits at slow and fast,
  scan_clk included (`runs/17_clock_roots.rst`); the ECO keeps every tree
  cell, place and sink (sign-off frozen, run 21).
- The phase tolerance of reg_clk against cal_clk at the pins, 0.37 ns late
  and 0.20 ns early, measured on both layouts (`doc/integration.rst`
  section 4.3).
- The project's own checks, each seen to fail on its planted input:
  floorplan, routed layout, clock trees, utilization, reset release,
  latency, scan shift, four-state on the RTL and on the netlist, accumulator
  start, equivalence of 1.0 and of ECO 1, random starts, phase tolerance,
  the divider count proof and the hand-off read-back.

Open and unchecked:

- The ECO's release run meets the mutants bar with no margin, and only
  where the sign-off's proof of mutant 4, which is equivalent, ends within
  its bound of 20 s of processor time. With four cores it did (run 23c);
  with 15 and with 8 cores it did not finish beside the other checks, and
  the release runs failed on 25 of 30 (runs 23a and 23b). The nine runs at
  the ports miss mutant 8, proved out of reach, and 12, 18 and 22, which
  change nothing at the ports and are caught by the internal bench
  (`doc/testplan.rst` sections 6 and 7). No better test at the ports was
  found for them.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as
  at a release of this size), and the DRC density rules were not checked.
  The kit's SRAMs are black boxes in DRC and LVS.
- The IR drop along the block's own straps is not measured, because the
  sign-off holds every strap end at the supply.
- The four-state netlist runs were made with seed 1 only, and only
  clock_stop, calibration and resets.
- One nominal SPEF serves every corner, because the kit's extraction rules
  hold one model. The stand-alone SDCs give port delays against one register
  clock pin of each clock, so they hold for this netlist only.
- The project's phase-tolerance check times with the PDK's Liberty, and on
  it three cal_clk paths of the Goertzel engines miss setup at slow by up to
  0.058 ns with the SPEF scaled by 1.12; the sign-off, which reads the
  platform's Liberty and its own extraction, gives +0.496 ns.
- The Goertzel bank and the solver are about twice their planned size, which
  is why ORDER is 3 and not the planned 5 (`runs/order_from_cell_count.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench, mutants and coverage checks, the
model and unit tests, the project's checks with their failing inputs, the
random-start runs, the divider count proof, the flow at full size through
detailed routing and the ECO, `signoff run --early` on the placed DEF, the
routed-layout and clock-tree checks and the equivalence proof of the routed
netlist, then ECO 1 through detailed routing, its equivalence proof and the
four-state netlist runs. `make signoff` builds from a clean checkout to GDS,
runs the whole sign-off command and every own check on release 1.0, then
builds ECO 1 and its hand-off views and runs the ECO's sign-off and own
checks. For the ECO's release bars give
`ECO1_SIGNOFF_FLAGS="--release -j 4"`: with more cores the proof of an
equivalent mutant may not finish and the mutants bar fails (run 23); the
release run 23 used these flags on the sign-off command directly.
`THREADS` sets the thread count (8 by default), `ORDER` the size and
`VARIANT` the build folder.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, SymbiYosys with Yices, Python 3 with NumPy, and the machine's
sign-off command `signoff`.
The sign-off command is the project's sign-off: only its SIGNOFF PASS counts
as signed off. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step each runs are listed in
`tools/README.rst`.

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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, test plan, integration notes, release notes |
| `eco/` | ECO 1: the RTL and bench patch and its make rules |
| `tools/` | tool command lines, synthesis script, tool notes |
