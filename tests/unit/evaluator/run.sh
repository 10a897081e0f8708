#!/bin/bash
# ============================================================================
# run.sh  Evaluator unit test at ORDER 3 to 6
# ============================================================================
# Usage: tests/unit/evaluator/run.sh [build folder]   (from the repository root)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_evaluator}
passed=0
failed=0

for order in 3 4 5 6; do
  folder=$build/o$order
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal \
       --top-module tb_evaluator -GORDER=$order -Mdir "$folder" \
       -I"$root/rtl" "$root/tests/unit/evaluator/tb_evaluator.sv" \
       "$root/rtl/hdc_evaluator.sv" "$root/rtl/hdc_eval_lane.sv" "$root/rtl/hdc_sync_bit.sv" \
       "$root/rtl/hdc_clock_gate.sv" "$root/tests/unit/clock_gate_cell.sv" \
       > "$folder/build.log" 2>&1; then
    echo "ORDER $order: build failed, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi
  line=$("$folder/Vtb_evaluator" +cases="$root/tests/cases" 2>&1 | tee "$folder/run.log" \
         | grep -E '^ORDER [0-9]+: [0-9]+ passed, [0-9]+ failed$')
  if [ -z "$line" ]; then
    echo "ORDER $order: no result line, see $folder/run.log"
    failed=$((failed + 1))
    continue
  fi
  echo "$line"
  passed=$((passed + $(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
