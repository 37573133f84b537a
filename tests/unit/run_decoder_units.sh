#!/usr/bin/env bash
# Decoder unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/units}
seed=${SEED:-1}
jobs=${JOBS:-4}
failures=()

mkdir -p "$work"
cd "$work" || exit 1

# Record one outcome
pass() {
  echo "ok: $1"
}

fail() {
  echo "FAIL: $1"
  failures+=("$1")
}

# Check a log for the testbench verdict
verdict() {
  local log=$1
  if grep -q '^PASS: ' "$log" && ! grep -q '^FAIL: ' "$log"; then
    echo pass
  elif grep -q '^FAIL: ' "$log"; then
    echo fail
  else
    echo none
  fi
}

# Write a file list, with an optional top parameter
file_list() {
  local list=$1
  local testbench=$2
  local unit=$3
  local parameter=${4:-}
  {
    if [ -n "$parameter" ]; then
      echo "-G$parameter"
    fi
    echo "$root/rtl/hawfinch_gf_pkg.sv"
    echo "$root/tests/models/sg13g2_sim_cells.v"
    echo "$root/rtl/hawfinch_clock_gate.sv"
    echo "$root/rtl/hawfinch_gf_inverse.sv"
    echo "$root/rtl/$unit.sv"
    echo "$root/tests/unit/$testbench.sv"
  } > "$list"
}

# Build and run one testbench in Verilator, expecting PASS or FAIL
run_verilator() {
  local name=$1
  local testbench=$2
  local list=$3
  local vectors=$4
  local expect=$5
  local build
  build=$work/verilator_$(basename "$list" .f)
  local log=$work/$name.log
  echo "running $name (Verilator, expecting $expect)"
  if ! verilator --binary --timing --assert --build-jobs "$jobs" "$root/tests/unit/decoder_units.vlt" \
      -f "$list" --top "$testbench" -Mdir "$build" -o "$testbench" > "$build.build.log" 2>&1; then
    fail "$name: Verilator build failed, see $build.build.log"
    return
  fi
  "$build/$testbench" +vectors="$vectors" +seed="$seed" > "$log" 2>&1
  grep -E '^(phase|  |key_equation_tb|chien_forney_tb|ERROR)' "$log" | head -n 20
  local result
  result=$(verdict "$log")
  echo "testbench verdict: $result"
  if [ "$result" = "$expect" ]; then
    pass "$name"
  else
    fail "$name: verdict $result, expected $expect, see $log"
  fi
}

# Run one testbench in the four-state simulator, expecting PASS or FAIL
run_four_state() {
  local name=$1
  local testbench=$2
  local list=$3
  local vectors=$4
  local expect=$5
  local log=$work/$name.log
  echo "running $name (four-state, expecting $expect)"
  mkdir -p "$work/four_state_$name"
  (cd "$work/four_state_$name" && $FOUR_STATE_SIM -f "$list" --top "$testbench" --seed "$seed" \
    +vectors="$vectors" +seed="$seed") > "$log" 2>&1
  local status=$?
  grep -E '^(phase|key_equation_tb|chien_forney_tb|ERROR)' "$log" | head -n 20
  local result
  result=$(verdict "$log")
  if [ "$expect" = pass ] && [ $status -ne 0 ]; then
    result="exit $status"
  fi
  echo "testbench verdict: $result"
  if [ "$result" = "$expect" ]; then
    pass "$name"
  else
    fail "$name: verdict $result, expected $expect, see $log"
  fi
}

# Generate reference vectors
echo "generating vectors with seed $seed in $work"
if ! python3 "$root/tests/unit/gen_rs_vectors.py" --seed "$seed" "$work/vectors.hex"; then
  fail "vector generation"
fi
if ! python3 "$root/tests/unit/gen_rs_vectors.py" --seed "$seed" --corrupt "$work/vectors_corrupt.hex"; then
  fail "corrupted vector generation"
fi

# Key-equation solver
file_list "$work/key_equation.f" key_equation_tb hawfinch_key_equation
run_verilator key_equation key_equation_tb "$work/key_equation.f" "$work/vectors.hex" pass
run_verilator key_equation_corrupt key_equation_tb "$work/key_equation.f" "$work/vectors_corrupt.hex" fail

# Chien search and Forney, every accepted width
for positions in 2 3 4 5 6; do
  file_list "$work/chien_forney_$positions.f" chien_forney_tb hawfinch_chien_forney "CHIEN_POSITIONS=$positions"
  run_verilator "chien_forney_$positions" chien_forney_tb "$work/chien_forney_$positions.f" "$work/vectors.hex" pass
done
run_verilator chien_forney_4_corrupt chien_forney_tb "$work/chien_forney_4.f" "$work/vectors_corrupt.hex" fail

# Four-state simulator, whose command is set under tools/
if [ -z "${FOUR_STATE_SIM:-}" ] && [ -f "$root/tools/simulators.env" ]; then
  # shellcheck disable=SC1091
  . "$root/tools/simulators.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  fail "four-state runs: FOUR_STATE_SIM is not set and tools/simulators.env does not set it"
else
  run_four_state key_equation_4state key_equation_tb "$work/key_equation.f" "$work/vectors.hex" pass
  run_four_state key_equation_4state_corrupt key_equation_tb "$work/key_equation.f" "$work/vectors_corrupt.hex" fail
  for positions in 2 4 6; do
    run_four_state "chien_forney_${positions}_4state" chien_forney_tb "$work/chien_forney_$positions.f" \
      "$work/vectors.hex" pass
  done
  run_four_state chien_forney_4_4state_corrupt chien_forney_tb "$work/chien_forney_4.f" "$work/vectors_corrupt.hex" fail
fi

# Summary
if [ ${#failures[@]} -eq 0 ]; then
  echo "PASS: decoder unit tests"
  exit 0
fi
echo "FAIL: decoder unit tests, ${#failures[@]} failed:"
for failure in "${failures[@]}"; do
  echo "  $failure"
done
exit 1
