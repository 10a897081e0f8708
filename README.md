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

![Routed layout, run 27](doc/images/routed_run27.png)

Routed layout of run 27 on the 2,618.88 um x 1,648.08 um die of release 2.0:
the evaluator lanes along the south edge under their pins, the seven turned
capture macros with their channels, and the calibration units with the bins
and terms macros in the north band.

## Releases

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `4fba3df` | signed off (runs 19 and 20) | `make signoff` in a checkout of that commit |
| 1.1 | `618b2a0` | signed off: ECO 1 on the 1.0 layout (runs 21 to 24) | `make signoff` in a checkout of that commit, which builds 1.0 and then ECO 1 |
| 2.0 | `2d75f0a` | signed off: `make signoff` and the release run, SIGNOFF PASS (runs 32 and 33) | `make signoff` in a checkout of that commit, then the release run below |

Release 2.0 (commit `2d75f0a`) is the signed-off release. The Goertzel
bank and the solver share their multipliers (`doc/specification.rst`
sections 6.3 and 6.5), ECO 1's reset is part of the RTL, and the block is
laid out again on a die 16.7% smaller. From a clean checkout of that commit,
`make signoff THREADS=8` ended with SIGNOFF PASS and every own check passing
in 1,392 s (run 32), and the release run of the sign-off command in the same
checkout gave SIGNOFF PASS in 974 s (run 33), both on 15 cores with the
sign-off command at its default core count (`runs/32_release20.rst`). Later
commits change only documents and records. The workload run of the
testbench takes its window one nanosecond after a falling edge of the
sample grid, which mended a counting race of the bench (run 31,
`runs/31_mended_bench.rst`).

## Targets and measured results

The figures of release 2.0 in the table below come from the release run
(run 33) where the sign-off command measures them, and from `make signoff`
in the same checkout (run 32) for the project's own checks
(`runs/32_release20.rst`). The layout is that of run 27
(`runs/26_new_outline.rst`) byte for byte. Timing is the sign-off
command's, on its own extraction, at every corner in both modes.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles | 6 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 8,494 cycles | 4,376 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 20 cycles | 19 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 38,975 cycles | 18,396 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass, with the other 19 netlist runs | pass | sign-off gatesim |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.895 ns (slow), worst hold +0.051 ns (fast) | +0.496 / +0.065 ns | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | met | sign-off slack |
| Reset release across its domain | one cycle | smp 4.82 ns of 8, cal 8.53 of 10, reg 8.12 of 20 | smp 2.77, cal 8.80, reg 7.78 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.341, cal 2.025, reg 1.518 ns | 1.508, 2.456, 2.101 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.272 / 0.267 / 0.035 ns | 0.197 / 0.315 / 0.103 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.245 / 0.309 ns | 2.602 / 0.373 | `make check-clock-tree` |
| Starting utilization | 62% | 61.45% (placed 62.97%, routed 64.36%) | 61.78% | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.127%, VSS 0.117% | 0.119 / 0.125% | sign-off ir |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0, pass, pass | 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16 of 609 to 722 flip-flops, shift simulated on the routed netlist | 16 of 648 to 734 | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved | proved | `make equivalence` |
| Mutants caught, all modules / control | 85% / 70% | 29 of 30 / 18 of 20 (run 32) | 28 / 18 | sign-off mutants |
| Mutants caught at the ports (release bar) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20, where mutant 3 is proved equivalent (below) | 26 | sign-off mutants, release run |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3, no ECO | pass (ECO 1), seed 1 | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.404 ns late, 0.184 ns early (fast binds) | 0.372 / 0.201 ns | `make phase-tolerance` |
| Lines and branches covered | 90% | 97.5% / 96.6% | 97.8% / 96.9% | sign-off coverage |
| Cells at synthesis | at most 153,333 (1.5 x 102,222) | 83,710 (bank 28,244, solver 12,004) | 133,437 (bank 74,494, solver 14,092) | sign-off size; synthesis |
| Die area | at most 4,316,124 um2 | 4,316,124 um2 | 5,184,000 um2 | sign-off goals |
| Power, workload run, typical corner | | 69.92 mW | 79.1 mW | sign-off power |

## What is closed and what is open

Closed in release 2.0:

- The shared Goertzel bank: 28,244 cells at synthesis against 74,494 and the
  target of 37,000, bit for bit equal to the model in its unit testbench at
  `ORDER` 3 to 6. The plan (`doc/specification.rst` section 6.3) was reviewed
  against the requirements, and findings G1 to G8 are in
  `doc/design_review.rst`.
- The solver's two multiply stages share one 32 x 16 multiplier (14,092 to
  12,004 cells) with the same cycles. Its normalizers stay apart, since two
  operations can meet in them in one cycle.
- ECO 1's reset of the solver accumulator's sign is in the RTL, and the
  routed netlist of main passes the four-state runs from an all-unknown start
  at seeds 1, 2 and 3 with no ECO.
- The outline derived again at 62% and 1.6:1 (section 13.1), the floorplan
  designed again for it, and the whole flow to GDS with no global-route
  overflow, no router or antenna violation, and every mode and corner met.
- Release 1.1's function at every port: the testbench with the mended
  workload window passes its nine runs on the RTL and on both netlists (run
  31), the workload run at seeds 1 to 6, and the release 1.1 RTL passes the
  same bench at `ORDER` = 3.
- Mutant 10, bit 8 of one Goertzel engine's COS copy, is caught at the ports
  by the bench's tenth run, `bin175` (`doc/testplan.rst` sections 2.9 and 6.2).
- `make signoff` from a clean checkout of `2d75f0a` and the release run of
  the sign-off command in that checkout both gave SIGNOFF PASS (runs 32 and
  33), on the layout of run 27 byte for byte, with the hand-off views built
  and read back. `make ci` from a fresh clone of `4475b79`, whose code and
  checks are those of `2d75f0a`, passed with an empty HOME in 824 s.
- Every own check: floorplan, routed layout, clock trees, utilization,
  reset release, latency, scan shift, equivalence, four-state on the RTL and
  on the netlist, random starts, accumulator start, the divider count proof,
  phase tolerance, the hand-off read-back and the coefficient copies, each
  seen to fail on its planted input.

Open:

- **The release bar for mutants at the ports has no margin.** It holds
  only where the sign-off proves mutant 3 (the normal-equation first_im load
  condition, which changes no output) equivalent, and the ports then catch
  26 of 30, exactly the bar. The check bounds that proof at 17 s of
  processor time. On the same RTL it ended in time in four of seven runs,
  runs 32 and 33 included, and ran out at 4, 6 and 15 jobs, so no job count
  holds the bar with margin and the release command is given at the
  default (`doc/testplan.rst` section 6.2). Where the proof runs out, the
  ports catch 25 of 30 and a release run fails. The survivors 6, 11, 18 and
  21 change nothing at the ports, for the reasons given there.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000, as with the release 1.1 RTL (design review, G1), and it is
  over the cells that the sign-off fits.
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
