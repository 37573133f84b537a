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

# Function checks of both levels, one after the other so that the testbench keeps its time budget
signoff_step chip-function signoff/hawfinch_chip.toml -j 8 --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-chip-function
signoff_step decoder-function signoff/hawfinch_decoder.toml -j 8 --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-decoder-function

# Own simulations, beside the layout steps below, which are pinned to cores 0 to 7
# The simulations take the cores above those where the machine has them. They write their own list of
# failures, since they run in a subshell, and a step that cannot run fails as in the main list.
simulations() {
  failures=()
  if (($(nproc) > 8)); then
    taskset -p -c "8-$(($(nproc) - 1))" "${BASHPID}" > /dev/null
  fi
  step four-state make four-state
  step loop-latency make loop-latency
  step unit-tests make unit-tests
  step hand-mutants make hand-mutants
  step unverified-block make unverified-block test-unverified-block
  printf '%s\n' "${failures[@]}" > build/ci/simulations.failures
}
echo simulations > build/ci/simulations.failures
simulations > build/ci/simulations.out 2>&1 &
simulations_pid=$!

# Flow of both levels through global placement, with its gate
step flow make place-decoder views-decoder place-chip THREADS=8 CPUS=0-7

# Equivalence of the placed partition with its RTL
step equivalence make equiv THREADS=8 CPUS=0-7

# Constraints before routing, on the placed layouts
signoff_step decoder-early signoff/hawfinch_decoder.toml -j 4 --early build/hawfinch_decoder/placed.def \
  --out build/ci/signoff-decoder-early
signoff_step chip-early signoff/hawfinch_chip.toml -j 4 --early build/hawfinch_chip/placed.def \
  --out build/ci/signoff-chip-early

# Floorplan and scan targets, and the checks' own failure on bad inputs
step floorplan make check-floorplan
step floorplan-bad-input make test-check-floorplan
step gate-bad-input make test-gate THREADS=8 CPUS=0-7
step extract-bad-input make test-extract
step topmetal2-wide-cases make test-topmetal2-wide

# Wait for the simulations and add their verdicts
wait "${simulations_pid}"
cat build/ci/simulations.out
while read -r name; do
  [ -n "${name}" ] && failures+=("${name}")
done < build/ci/simulations.failures

if ((${#failures[@]})); then
  echo "CI FAIL: ${failures[*]}"
  exit 1
fi
echo "CI PASS"
