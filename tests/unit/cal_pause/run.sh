#!/bin/bash
# ============================================================================
# run.sh  Calibration pause testbench
# ============================================================================
# Usage: tests/unit/cal_pause/run.sh [build folder]
# With RTL_DIR set, the RTL files found in that folder replace those in rtl/.

root=$(cd "$(dirname "$0")/../../.." && pwd)
exec bash "$root/tests/unit/run_bench.sh" cal_pause "${1:-$root/build/unit_cal_pause}" \
  hdc_sync_bit.sv hdc_reset_sync.sv hdc_clock_mux.sv hdc_clock_gate.sv hdc_clk_rst.sv \
  hdc_capture_wr.sv hdc_cal_ctrl.sv clock_gate_cell.sv clock_mux_cell.sv
