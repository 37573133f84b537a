#!/usr/bin/env bash
# Correction-loop latency at the bank pins
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tests/loop_latency
mkdir -p "$build"
mapfile -t files < <(tb/file_list.sh)

echo "building the loop-latency testbench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module loop_latency_tb -Mdir "$build" -o Vloop_latency_tb \
  "${files[@]}" tests/loop_latency_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "loop-latency testbench build failed"
  exit 1
}

# Show that the check fails with a limit below the loop, then run it at the limit of 7
echo "run with a limit of 2 cycles, which must fail"
"$build/Vloop_latency_tb" +limit=2 > "$build/limit2.log" 2>&1 || true
grep -h '^FIGURE\|^FAIL' "$build/limit2.log" || true
if [ "$(grep -c '^PASS$' "$build/limit2.log")" -ne 0 ] || [ "$(grep -c '^FAIL' "$build/limit2.log")" -eq 0 ]; then
  echo "the check did not fail with a limit of 2 cycles"
  exit 1
fi

echo "run with the limit of 7 cycles"
"$build/Vloop_latency_tb" +limit=7 > "$build/limit7.log" 2>&1 || true
grep -h '^loop latency\|^FIGURE\|^FAIL' "$build/limit7.log" || true
if [ "$(grep -c '^PASS$' "$build/limit7.log")" -ne 1 ] || grep -q '^FAIL' "$build/limit7.log"; then
  echo "loop-latency check failed"
  exit 1
fi
echo "loop-latency check passed"
