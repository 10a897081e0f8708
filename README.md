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

![Routed layout, run 13](doc/images/routed_run13.png)

Routed layout of run 13: the evaluator lanes along the south edge under
their pins, the seven turned capture macros with their channels, and the
calibration units with the bins and terms macros in the north band. The
placement of run 05 and its congestion map are in `doc/images/`.

## Targets and measured results

The bench and mutants figures come from the sign-off command at commit
`cb62069`; layout figures from the run named, each recorded in `runs/`.
Placed and routed timing is the flow's own, at slow_1p08V_125C for setup
and at slow and fast for hold, with 5% derates and the specification's
uncertainty. The whole sign-off command ran once, on the routed layout of
run 06 (`runs/14_first_signoff.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per sample cycle | 8 | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles | bench, workload run |
| Calibration iteration | at most 18,000 cycles | 4,376 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 19 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 18,396 cycles | bench, clock_stop run |
| Solver update against a floating-point solve | 0.75 LSB (own test) | 0.499 LSB worst, ORDER 3 to 6 | `model/test_solver.py` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 23 / 18 | mutants check |
| Cells at synthesis | about 115,000 planned | 133,493 | run 05 |
| Placed setup WNS smp / cal / reg | -0.40 / -0.50 / -1.0 ns | +1.049 / +0.830 / +3.482 ns | run 12 |
| Band use south / capture / north | 80% at most | 72.8 / 9.6 / 74.5% | run 12 |
| Routed setup WNS smp / cal / reg | 0 ns | +0.332 / +0.482 / +2.706 ns | run 13 |
| Routed hold, slow / fast / shift fast | 0 ns | +0.243 / +0.076 / +0.020 ns | run 13 |
| Global-route overflow | none | 2 edges, one track each | run 13 |
| Router and antenna violations | 0 | 0 and 0 | run 13 |
| Static IR drop | 3% | within the limit, fed over the TopMetal2 pins | sign-off, run 06 |
| Insertion delay, skew | 2.7 ns, 0.5 / 0.7 ns | not measured (the project's script has not run) | |

## What is closed and what is open

Closed at this commit:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  test plan (`doc/testplan.rst`).
- The bit-exact reference model (`model/`) and the cases it writes into
  `tests/cases/`. The unit tests of the evaluator, the measurement path, the
  solver and calibration control pass against it at ORDER 3 to 6.
- The whole RTL at full size, at ORDER 3. The sign-off's lock, design, bench
  and coverage checks pass.
- The four-state check (`make four-state`), which fails as expected when a
  reset floats (`make four-state-bad`).
- Constraints for `func` and `shift`, and the flow from synthesis to a routed
  GDS with a checkpoint per stage: placed timing meets the trial targets, and
  the routed layout of run 13 has positive setup and hold in the flow's own
  timing, no router or antenna violation and no global-route overflow short
  of tracks. The floorplan check passes and rejects its planted bad floorplan.

Open:

- The design is not signed off. The one whole sign-off run (on run 06, the
  first routed layout) passed lock, design, bench, coverage, size, placement,
  grid, macros, equiv, rtl, gatesim, crossings and structure (with the
  entries now in `signoff/taimen_hdc.toml`), parasitics, corners, clocks,
  power, ir, sdc, exceptions, routing and lvs, and failed mutants (listed
  in `signoff/pending`), antenna (3 nets at capture-macro pins), electrical
  (slew at capture-macro pins, and 146 ports without a buffer), slack (hold
  at the bins macro by 0.068 ns, and shift-mode hold at scan_out) and
  constrained (scan_in and scan_out have no delay in `func`). Run 13 was
  made after it and has not been through the command.
- The mutants check catches 23 of 30 over all modules against 26. Six of the
  seven survivors change nothing visible at the ports in functional mode; the
  seventh, a divider operand bit, shows at few capture offsets
  (`doc/testplan.rst`).
- The Goertzel bank (75,455 cells) and the solver (14,068 cells) are about
  twice their planned size, which is why ORDER is 3 and not the planned 5
  (`runs/order_from_cell_count.rst`).
- The scan shift simulation, the project's clock-tree, reset-release and
  latency scripts, and the RTL freeze are not done.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off's lock, design, bench and mutants checks, the model
tests, the unit tests, the floorplan and four-state checks with their failing
inputs, the flow at full size through placement, and `signoff run --early` on
the placed DEF. `make report image check-floorplan` runs the flow through
placement, and `make route gds` continues to the routed layout and GDS. `THREADS` sets the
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
