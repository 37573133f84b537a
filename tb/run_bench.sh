#!/usr/bin/env bash
# Chip testbench runs in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/bench
all_runs=(workload basic burst flags failure host blocks spi soft_reset reset_length stop_rule reset_report)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
fi
jobs=${BENCH_JOBS:-4}
mode=${BENCH_BUILD:-full}

# Check the run names and the build mode
for run in "${runs[@]}"; do
  case " ${all_runs[*]} " in
    *" $run "*) ;;
    *) echo "unknown run '$run', the runs are: ${all_runs[*]}"; exit 1 ;;
  esac
done
case $mode in
  full | quick) ;;
  *) echo "BENCH_BUILD must be full or quick, not '$mode'"; exit 1 ;;
esac

# Start from an empty folder when the build mode changes
if [ "$(cat "$build/mode" 2> /dev/null)" != "$mode" ]; then
  rm -rf "$build"
fi
mkdir -p "$build/model"
echo "$mode" > "$build/mode"

# Verilate into a folder of its own. Files are never grouped, so that they are split alike for every job
# count and a build can reuse the objects of another.
mapfile -t files < <(tb/file_list.sh)
echo "verilating the testbench in $build/verilated"
rm -rf "$build/verilated"
verilator --main --exe --timing -j "$jobs" --output-groups 0 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL --top-module hawfinch_tb -Mdir "$build/verilated" -o Vhawfinch_tb \
  "${files[@]}" tb/hawfinch_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "testbench build failed"
  exit 1
}

# In a quick build the files that hold the testbench's coroutines are compiled at -O0. Its run sequence is
# one function of some 80,000 lines that takes about seven minutes at -Os and 40 s at -O0, and the runs then
# take about half as long again. These files include the plain header, because the compiler refuses a
# precompiled header made at another optimization level.
make_files=(-f Vhawfinch_tb.mk)
if [ "$mode" = quick ]; then
  for source in $(grep -l '^VlCoroutine' "$build"/verilated/*.cpp); do
    object=$(basename "${source%.cpp}.o")
    echo "$object: private OPT_FAST = -O0"
    echo "$object: private VK_PCH_I_FAST = -include Vhawfinch_tb__pch.h"
  done > "$build/verilated/quick.mk"
  make_files+=(-f quick.mk)
fi

# Copy over only the files that changed, because Verilator rewrites them all and make would compile
# every one again
for file in "$build"/verilated/*; do
  cmp -s "$file" "$build/model/${file##*/}" || cp "$file" "$build/model/"
done

echo "building the testbench in $build/model ($mode build, $jobs jobs)"
make -C "$build/model" "${make_files[@]}" -j "$jobs" >> "$build/build.log" 2>&1 || {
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
  "$build/model/Vhawfinch_tb" +test="$run" +period_ns=10 > "$log" 2>&1 || true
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
  echo "$failures of ${#runs[@]} runs failed, logs in $build"
  exit 1
fi
if [ "$mode" = quick ]; then
  echo "run time not judged, because a quick build runs slower than the sign-off's"
elif awk -v a="$total" 'BEGIN { exit !(a >= 40) }'; then
  echo "runs took $total s together, over the 40 s allowed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
