#!/bin/bash
# ============================================================================
# run.sh  COMMIT write race testbench
# ============================================================================
# Usage: tests/unit/commit_race/run.sh [build folder]
# With RTL_DIR set, the RTL files found in that folder replace those in rtl/.

root=$(cd "$(dirname "$0")/../../.." && pwd)
exec bash "$root/tests/unit/run_bench.sh" commit_race "${1:-$root/build/unit_commit_race}" \
  hdc_sync_bit.sv hdc_reset_sync.sv hdc_clock_gate.sv hdc_regs.sv hdc_coef_store.sv \
  clock_gate_cell.sv
