#!/usr/bin/env bash
# Chip testbench runs in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/bench
runs=(workload basic burst flags failure host blocks spi soft_reset reset_length stop_rule)
mapfile -t files < <(tb/file_list.sh)

mkdir -p "$build"
echo "building the testbench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module hawfinch_tb -Mdir "$build" -o Vhawfinch_tb \
  "${files[@]}" tb/hawfinch_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "testbench build failed"
  exit 1
}

total=0
failures=0
printf '%-14s %-6s %8s\n' run result seconds
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  "$build/Vhawfinch_tb" +test="$run" +period_ns=10 > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')

  # Judge the output up to the simulator's own closing lines
  body=$(sed -n '/^- .*: Verilog \$finish/q; /^- S i m u l a t i o n/q; p' "$log")
  if [ "$(printf '%s\n' "$body" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-14s %-6s %8.2f\n' "$run" "$result" "$seconds"
  grep -h '^FIGURE\|BENCH FAIL' "$log" | sed 's/^/    /' || true
done
printf '%-14s %-6s %8.2f\n' total "" "$total"

if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed, logs in $build"
  exit 1
fi
if awk -v a="$total" 'BEGIN { exit !(a >= 40) }'; then
  echo "runs took $total s together, over the 40 s allowed"
  exit 1
fi
echo "all runs passed"
