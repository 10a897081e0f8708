# ============================================================================
# solver_count.sby  k-induction proof of the divider count range
# ============================================================================

[tasks]
good
bad

[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
good: read_slang -G ORDER=4 -DSOLVER_COUNT_LAST=33 --top hdc_solver hdc_solver.sv hdc_clock_gate.sv clock_gate_cell.sv solver_count.sv
bad:  read_slang -G ORDER=4 -DSOLVER_COUNT_LAST=32 --top hdc_solver hdc_solver.sv hdc_clock_gate.sv clock_gate_cell.sv solver_count.sv
prep -top hdc_solver

[files]
rtl/hdc_solver.sv
rtl/hdc_clock_gate.sv
tests/unit/clock_gate_cell.sv
checks/proofs/solver_count.sv
