#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the measurement testbench per ORDER
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/rtl_b/measure}
jobs=${JOBS:-2}
orders=${*:-3 4 5 6}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/rtl/hdc_sync_bit.sv"
  "$root/rtl/hdc_clock_gate.sv"
  "$root/tests/unit/clock_gate_cell.sv"
  "$root/rtl/hdc_sram_2p_512x32.sv"
  "$root/rtl/hdc_sram_1p_512x64.sv"
  "$root/rtl/hdc_sram_1p_256x48.sv"
  "$root/rtl/hdc_capture_wr.sv"
  "$root/rtl/hdc_capture_rd.sv"
  "$root/rtl/hdc_cordic.sv"
  "$root/rtl/hdc_goertzel_engine.sv"
  "$root/rtl/hdc_goertzel_bank.sv"
  "$root/rtl/hdc_normal_eq.sv"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tests/unit/measure/tb_measure.sv"
)

status=0
for order in $orders; do
  work=$out/o$order
  mkdir -p "$work"
  python3 "$root/tests/unit/measure/gen_capture.py" --order "$order" --out "$work/data"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_measure -GORDER="$order" \
    --build-jobs "$jobs" -j "$jobs" --Mdir "$work/obj" -o sim \
    "${sources[@]}" > "$work/build.log" 2>&1 || { echo "ORDER $order: build failed, see $work/build.log"; status=1; continue; }

  if "$work/obj/sim" +data="$work/data" > "$work/sim.log" 2>&1; then
    grep -E "FIGURE|passed" "$work/sim.log"
  else
    grep -E "FAIL|FIGURE|passed|Fatal|fatal|Error" "$work/sim.log" | head -30
    echo "ORDER $order: FAILED, see $work/sim.log"
    status=1
  fi
done
exit $status
