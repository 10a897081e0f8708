#!/bin/bash
# ============================================================================
# run_bench.sh  Build and run one SystemVerilog unit testbench
# ============================================================================
# Usage: tests/unit/run_bench.sh NAME BUILD_FOLDER FILE...
# The top is tb_NAME in tests/unit/NAME/tb_NAME.sv. Each FILE is looked up in
# RTL_DIR (when set), then in rtl/, then in tests/unit/.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
build=$2
shift 2
mkdir -p "$build"

sources=()
for file in "$@"; do
  if [ -n "${RTL_DIR:-}" ] && [ -f "$RTL_DIR/$file" ]; then
    sources+=("$RTL_DIR/$file")
  elif [ -f "$root/rtl/$file" ]; then
    sources+=("$root/rtl/$file")
  else
    sources+=("$root/tests/unit/$file")
  fi
done

if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module "tb_$name" -Mdir "$build" -o sim -I"$root/tests/unit" \
     "${sources[@]}" "$root/tests/unit/$name/tb_$name.sv" > "$build/build.log" 2>&1; then
  echo "FAIL $name: build failed, see $build/build.log"
  exit 1
fi

"$build/sim" > "$build/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^$name: [0-9]+ passed" "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -qE "^$name: [0-9]+ passed, 0 failed$" "$build/run.log"; then
  echo "FAIL $name: see $build/run.log"
  exit 1
fi
