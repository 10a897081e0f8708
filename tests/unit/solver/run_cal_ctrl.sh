#!/bin/sh
# ============================================================================
# run_cal_ctrl.sh  Build and run the calibration control tests
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/rtl_c/unit_cal_ctrl
mkdir -p "$work"
verilator --cc --exe --build -j 2 --build-jobs 2 -Wno-fatal -O2 \
  --top-module hdc_cal_ctrl -Mdir "$work/obj" \
  "$root/rtl/hdc_sync_bit.sv" "$root/rtl/hdc_cal_ctrl.sv" \
  "$root/tests/unit/solver/tb_cal_ctrl.cpp" > "$work/build.log" 2>&1 \
  || { echo "FAIL: build, see $work/build.log"; exit 1; }
"$work/obj/Vhdc_cal_ctrl"
