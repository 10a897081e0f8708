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
| 2.0 | main | not signed off (see below) | `make signoff` |

Release 1.1 (commit `618b2a0`) is the signed-off release. Main holds release
2.0: the Goertzel bank and the solver share their multipliers
(`doc/specification.rst` sections 6.3 and 6.5), ECO 1's reset is part of
the RTL, and the block is laid out again on a die 16.7% smaller. Its layout
passes every check of the sign-off command that judges the layout, but the
sign-off is not passed, because the workload run of the locked testbench
fails on a counting race of the bench itself (below).

## Targets and measured results

The figures of release 2.0 come from run 27 (`runs/26_new_outline.rst`, the
layout scripts of commit `0f5ef18`), from the sign-off run on it and from the
bench runs of run 25 (`runs/25_shared_bank.rst`), unless the source names
another run. Runs 28 to 30, `make signoff` from clean checkouts of commits
`42ce370`, `8665252` and `1ea2de0` (`runs/28_release20_clean.rst`), rebuilt
the same layout byte for byte and repeat its figures. Timing is the sign-off command's, on its own extraction, at
every corner in both modes.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Samples per sample cycle | 8 | 8 (the run fails on its window count, below) | 8 | bench, workload run |
| Latency, converter port to output port | 2 ORDER + 2 = 8 cycles | 6 cycles | 6 cycles | bench; `make check-latency` |
| Calibration iteration | at most 18,000 cycles | 8,492 cycles | 4,376 cycles | bench, workload run |
| Reapply after a restart | at most 64 sample cycles | 20 cycles | 19 cycles | bench, clock_stop run |
| Clock-stop run length | under 50,000 sample cycles | 38,975 cycles | 18,396 cycles | bench, clock_stop run |
| Stop-and-restart run on the routed netlist | pass | pass (16 of 18 netlist runs pass; the two workload runs fail on the window count) | pass | sign-off gatesim |
| Setup and hold, func and shift, slow, typical and fast | 0 | worst setup +0.895 ns (slow), worst hold +0.051 ns (fast) | +0.496 / +0.065 ns | sign-off slack, 36 of 36 |
| Recovery and removal on every reset flop | 0 | met | met | sign-off slack |
| Reset release across its domain | one cycle | smp 4.82 ns of 8, cal 8.53 of 10, reg 8.12 of 20 (run 26) | smp 2.77, cal 8.80, reg 7.78 | `make check-reset-release` |
| Insertion delay, func trees, slow | 2.7 ns | smp 1.341, cal 2.025, reg 1.518 ns (run 26) | 1.508, 2.456, 2.101 | `make check-clock-tree` |
| Skew, func trees, slow, macros included | 0.5 smp / 0.7 ns | 0.272 / 0.267 / 0.035 ns (run 26) | 0.197 / 0.315 / 0.103 | `make check-clock-tree` |
| Insertion and skew, scan_clk, slow | 2.7 / 0.7 ns | 2.245 / 0.309 ns (run 26) | 2.602 / 0.373 | `make check-clock-tree` |
| Starting utilization | 62% | 61.45% (placed 62.97%, routed 64.36%) | 61.78% | `make check-utilization` |
| Static IR drop | 3% per rail | VDD 0.127%, VSS 0.117% on a scratch copy of the bench with the window mended; not run on the locked bench | 0.119 / 0.125% | sign-off ir |
| Router violations, antennas, DRC (main, back-end and well rules), LVS | 0 | 0, 0 (run 27), pass, pass (run 26) | 0, pass, pass | sign-off routing, antenna, drc, lvs |
| Scan chains | 16, one domain each | 16 of 609 to 722 flip-flops, shift simulated on the routed netlist (run 26) | 16 of 648 to 734 | `flow/scan_stitch.tcl`; `make scan-shift` |
| Routed netlist against the RTL | equal | proved (run 26) | proved | `make equivalence` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | not run on the locked bench; on the scratch copy 28 / 18, ports alone 25 of 30 | 28 / 18, ports 26 | sign-off mutants, run 25 |
| No control output unknown after reset, four-state, netlist | pass | pass, seeds 1, 2 and 3, no ECO (run 26) | pass (ECO 1), seed 1 | `make four-state-netlist` |
| reg_clk phase against cal_clk at the pins | (not specified) | 0.404 ns late, 0.184 ns early (fast binds, run 26) | 0.372 / 0.201 ns | `make phase-tolerance` |
| Lines and branches covered | 90% | not run on the locked bench; 97.5% / 96.6% on the scratch copy | 97.8% / 96.9% | sign-off coverage, run 25 |
| Cells at synthesis | at most 230,000 (1.5 x 153,333) | 83,710 (bank 28,244, solver 12,004) | 133,437 (bank 74,494, solver 14,092) | sign-off size; synthesis |
| Die area | at most 4,316,124 um2 (derived outline) | 4,316,124 um2 | 5,184,000 um2 | sign-off goals |
| Power, workload run, typical corner | | 69.9 mW on the scratch copy of the bench | 79.1 mW | sign-off power |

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
- Every own check: floorplan, routed layout, clock trees, utilization,
  reset release, latency, scan shift, equivalence, four-state on the RTL and
  on the netlist, random starts, accumulator start, the divider count proof,
  phase tolerance, the hand-off read-back and the coefficient copies, each
  seen to fail on its planted input.
- `make signoff` from clean checkouts of `8665252` (run 29) and of
  `1ea2de0`, the last change of code or checks (run 30), rebuilt the
  layout byte for byte, built and read back the hand-off views, and ended
  with exit 0: SIGNOFF OPEN with 23 checks passed, every open item listed in
  `signoff/pending`, and every own check passing. `make ci` from a fresh
  clone of `b98bf74` with an empty HOME passed in 768 s.

Open:

- **Release 2.0 is not signed off.** The release run of the sign-off
  command (`--release`, run 29's checkout) gave SIGNOFF FAIL on the seven
  items that stand in `signoff/pending`, all of which follow from the next
  item.
- **The workload run of the locked bench fails** with "cor_valid low in -1
  of 21250 cycles", one valid word more than sample edges. The bench counts
  edges at the rising edge and valid words at the falling edge, opens its
  window in the same time step as a count and closes it at a register-clock
  instant. With release 2.0's iteration the window closes in the second half
  of a sample cycle. The release 1.1 RTL fails the same way at `ORDER` = 6,
  and both pass with the window taken 1 ns after a falling edge in a scratch
  copy of the bench (`doc/testplan.rst` section 8). The bench is locked, and
  the design's timing is not changed to avoid the race. Coverage, mutants,
  power and IR refuse to run behind it, and gatesim fails its two workload
  runs, so they stand in `signoff/pending` with their scratch figures.
- The mutants' release bar at the ports, 26 of 30, is missed on the scratch
  copy: 25 of 30. Mutant 6 is out of reach (`make check-solver-count`) but
  not proved within the sign-off's bound, and mutant 10 (one engine's COS
  copy, bit 8) cannot be seen at the ports with the tones and MU_SHIFT fixed
  in the locked bench. An own top, `make coef-copies`, catches it on the RTL,
  but the sign-off cannot run it.
- `ORDER` = 6 is not legal: its clock-stop run takes 65,030 sample cycles
  against 50,000, as with the release 1.1 RTL (design review, G1), and it is
  over the 150,000 cells that the sign-off fits.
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
build/signoff/release` applies the release bars. `THREADS` sets the thread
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
