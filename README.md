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

![Placed layout, run 05](doc/images/placed_run05.png)

Placed layout of run 05: the evaluator lanes along the south edge under their
pins, the seven turned capture macros with their channels, and the
calibration units with the bins and terms macros in the north band.

## Targets and measured results

Figures come from commit `daa1acc` (RTL and flow) unless a row says otherwise.
The placed figures are before the clock tree, at slow_1p08V_125C with 5%
derates and the specification's uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per sample cycle | 8 | 8 | sign-off bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles | sign-off bench, workload run |
| Calibration iteration | at most 18,000 cycles | 4,376 cycles | sign-off bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 19 cycles | sign-off bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 18,396 cycles | sign-off bench, clock_stop run |
| Solver update against a floating-point solve | 0.75 LSB (own test) | 0.499 LSB worst, ORDER 3 to 6 | `model/test_solver.py` |
| Cells at synthesis | about 115,000 planned | 133,493 | run 05, `runs/runs.csv` |
| Placed setup WNS, smp_clk | no worse than -0.40 ns | +0.592 ns | run 05 |
| Placed setup WNS, cal_clk | no worse than -0.50 ns | -0.037 ns | run 05 |
| Placed setup WNS, reg_clk | no worse than -1.0 ns | +3.299 ns | run 05 |
| Band use south / capture / north | 80% at most | 69.8 / 14.9 / 70.2% | run 05 |
| Global-route overflow | none before detailed routing | 133 edges, 208 tracks | run 05 |
| Hold, slow / fast | 0 ns | -0.617 / -0.253 ns, not yet repaired | run 05 |
| Routed setup WNS smp / cal / reg | 0 ns | +0.025 / +0.290 / +1.605 ns | run 06, extracted in the flow |
| Routed hold, slow / fast | 0 ns | -0.320 / -0.130 ns | run 06 |
| Router violations | 0 | 0 | run 06 |
| Global-route overflow before the route of run 06 | none | 218 edges, 387 tracks | run 06 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 23 / 18 | sign-off mutants check, commit `cb62069` |
| Insertion delay, skew, IR drop, DRC, LVS | specification | not measured yet | |

## What is closed and what is open

Closed at this commit:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The bit-exact reference model (`model/`) and the cases it writes into
  `tests/cases/`. The unit tests of the evaluator, the measurement path, the
  solver and calibration control pass against it at ORDER 3 to 6.
- The whole RTL at full size. The sign-off's lock, design and bench checks
  pass (SIGNOFF PARTIAL, since only those were run).
- The four-state check (`make four-state`), which also fails as expected when
  a reset floats (`make four-state-bad`).
- Constraints for `func` and `shift`, and the flow through placement with a
  checkpoint per stage. Placed timing meets the trial targets. The floorplan
  check passes and rejects its planted bad floorplan.

Open:

- The design is not signed off. A first routed layout and GDS exist (run 06:
  16 scan chains, clock trees, routing with 0 router violations), but its
  global routing overflowed, its hold misses by 0.320 ns at the SRAM inputs,
  and no whole `signoff run` has been made, so the layout, decks and most
  timing checks are unrun. The flow's route stage now stops before
  detailed routing while global routing overflows.
- The mutants check catches 23 of 30 over all modules against 26
  (`signoff/pending`). Six of the seven survivors change nothing visible at
  the ports in functional mode; the seventh, a divider operand bit, shows at
  few capture offsets (`doc/testplan.rst`).
- The Goertzel bank (75,455 cells) and the solver (14,068 cells) are about
  twice their planned size, which is why ORDER is 3 and not the planned 5
  (`runs/order_from_cell_count.rst`).
- Coverage is not judged yet; the project's own clock-tree, reset-release and
  latency scripts and the scan shift simulation are not written or not run.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench and mutants checks, the model
tests, the unit tests, the floorplan and four-state checks with their failing
inputs, the flow at full size through placement, and `signoff run --early` on
the placed DEF. `make report image check-floorplan` runs the flow alone, and
`make route gds` continues to the routed layout and GDS. `THREADS` sets the
thread count (8 by default) and `ORDER` the size.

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
| `tb/` | top-level testbench and four-state bench |
| `model/` | bit-exact reference model, case generators, model test |
| `tests/` | committed cases and unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one layout script per stage, and the settings |
| `checks/` | the project's own floorplan check and its bad input |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, test plan |
| `tools/` | tool command lines, synthesis script, tool notes |
