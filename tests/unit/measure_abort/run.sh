#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the MEASURE abort testbench per ORDER
# ============================================================================
# Usage: tests/unit/measure_abort/run.sh [build folder]
# With RTL_DIR set, the RTL files found in that folder replace those in rtl/.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit_measure_abort}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl_file() {
  if [ -n "${RTL_DIR:-}" ] && [ -f "$RTL_DIR/$1" ]; then
    echo "$RTL_DIR/$1"
  else
    echo "$root/rtl/$1"
  fi
}

sources=()
for file in hdc_sync_bit.sv hdc_clock_gate.sv hdc_sram_2p_512x32.sv hdc_sram_1p_512x64.sv \
            hdc_sram_1p_256x48.sv hdc_capture_wr.sv hdc_capture_rd.sv hdc_cordic.sv \
            hdc_goertzel_engine.sv hdc_goertzel_bank.sv hdc_normal_eq.sv hdc_cal_ctrl.sv; do
  sources+=("$(rtl_file "$file")")
done
sources+=(
  "$root/tests/unit/clock_gate_cell.sv"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tests/unit/measure_abort/tb_measure_abort.sv"
)

# Release 7.0 units without an abort input are built unconnected
defines=()
grep -qE '^\s*input\s+logic\s+abort\b' "$(rtl_file hdc_cordic.sv)" || defines+=(+define+NO_CORDIC_ABORT)
grep -qE '^\s*input\s+logic\s+abort\b' "$(rtl_file hdc_capture_rd.sv)" || defines+=(+define+NO_CAPTURE_RD_ABORT)
[ ${#defines[@]} -eq 0 ] || echo "note: built with ${defines[*]}"

status=0
total_passed=0
total_failed=0
for order in 3 4 5; do
  work=$out/o$order
  mkdir -p "$work"
  start=$SECONDS

  if ! python3 "$root/tests/unit/measure/gen_capture.py" --order "$order" --out "$work/data" \
       > "$work/data.log" 2>&1; then
    echo "FAIL $order: model data not written, see $work/data.log"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --top-module tb_measure_abort -GORDER="$order" "${defines[@]}" \
       --build-jobs 4 -j 4 --Mdir "$work/obj" -o sim \
       "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "FAIL $order: build failed, see $work/build.log"
    status=1
    continue
  fi

  "$work/obj/sim" +data="$work/data" > "$work/sim.log" 2>&1
  result=$?
  grep -E "^(FAIL|ORDER) " "$work/sim.log"
  summary=$(grep -E "^measure_abort: [0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -1)
  if [ -n "$summary" ]; then
    read -r passed failed <<< "$(echo "$summary" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed/\1 \2/')"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
  fi
  if [ "$result" -ne 0 ] || [ -z "$summary" ] || [ "${failed:-1}" -ne 0 ]; then
    echo "FAIL $order: see $work/sim.log"
    status=1
  fi
  echo "ORDER $order: $((SECONDS - start)) s"
done

echo "measure_abort: $total_passed passed, $total_failed failed"
exit $status
