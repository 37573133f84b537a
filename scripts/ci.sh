#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
failures=()

# Run one step and record its verdict
step() {
  local name=$1
  shift
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "== ${name}: passed in $((SECONDS - start)) s"
  else
    echo "== ${name}: FAILED in $((SECONDS - start)) s, last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log"
    failures+=("${name}")
  fi
}

signoff_step() {
  local name=$1
  shift
  step "${name}" signoff_checked "$@"
}

# Fail unless the last line is PASS, OPEN (all misses listed) or PARTIAL (checks left out on purpose)
signoff_checked() {
  local output
  output=$(signoff run "$@" 2>&1)
  local status=$?
  printf '%s\n' "${output}"
  local verdict
  verdict=$(printf '%s\n' "${output}" | tail -n 1)
  case "${verdict}" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return "${status}" ;;
    *) return 1 ;;
  esac
}

# Start the function checks of both levels in the background
echo "== function checks of both levels started"
signoff_checked signoff/hawfinch_chip.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-chip-function > build/ci/chip-function.log 2>&1 &
chip_function=$!
signoff_checked signoff/hawfinch_decoder.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-decoder-function > build/ci/decoder-function.log 2>&1 &
decoder_function=$!

# Flow of both levels through global placement, with its gate
step flow make place-decoder views-decoder place-chip THREADS=4 CPUS=8-11

# Equivalence of the placed partition with its RTL
step equivalence make equiv THREADS=4 CPUS=8-11

# Constraints before routing, on the placed layouts
signoff_step decoder-early signoff/hawfinch_decoder.toml -j 4 --early build/hawfinch_decoder/placed.def \
  --out build/ci/signoff-decoder-early
signoff_step chip-early signoff/hawfinch_chip.toml -j 4 --early build/hawfinch_chip/placed.def \
  --out build/ci/signoff-chip-early

# Floorplan and scan targets, and the checks' own failure on bad inputs
step floorplan make check-floorplan
step floorplan-bad-input make test-check-floorplan
step gate-bad-input make test-gate THREADS=4 CPUS=8-11

# Own simulations
step four-state make four-state
step loop-latency make loop-latency
step unit-tests make unit-tests

# Collect the function checks
for job in chip:${chip_function} decoder:${decoder_function}; do
  level=${job%%:*}
  if wait "${job##*:}"; then
    echo "== ${level}-function: passed"
  else
    echo "== ${level}-function: FAILED, last lines of build/ci/${level}-function.log:"
    tail -n 25 "build/ci/${level}-function.log"
    failures+=("${level}-function")
  fi
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF' "build/ci/${level}-function.log" | sed 's/^/   /'
done

if ((${#failures[@]})); then
  echo "CI FAIL: ${failures[*]}"
  exit 1
fi
echo "CI PASS"
