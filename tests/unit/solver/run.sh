#!/bin/sh
# ============================================================================
# run.sh  Build and run the solver unit tests
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rtl_c/unit_solver
orders=${ORDERS:-"3 4 5 6"}
status=0

for order in $orders; do
  work=$out/order_$order
  mkdir -p "$work"
  python3 "$root/tests/unit/solver/gen_vectors.py" "$order" "$work/vectors.txt"
  verilator --cc --exe --build -j 2 --build-jobs 2 -Wno-fatal -O2 \
    -GORDER="$order" --top-module hdc_solver -Mdir "$work/obj" \
    "$root/rtl/hdc_solver.sv" "$root/rtl/hdc_clock_gate.sv" "$root/tests/unit/clock_gate_cell.sv" \
    "$root/tests/unit/solver/tb_solver.cpp" > "$work/build.log" 2>&1 \
    || { echo "FAIL ORDER $order: build, see $work/build.log"; status=1; continue; }
  "$work/obj/Vhdc_solver" "$work/vectors.txt" || status=1
done

exit $status
