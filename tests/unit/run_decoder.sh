#!/usr/bin/env bash
# Decoder partition test
set -euo pipefail

REPOSITORY="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
WORK="${REPOSITORY}/build/decoder"
CASES="${WORK}/cases"
mkdir -p "${WORK}"
cd "${REPOSITORY}"

# Name the files with packages and models; the other modules come from rtl/ by name
SOURCES=(
  tests/models/sg13g2_sim_cells.v
  rtl/hawfinch_gf_pkg.sv
  rtl/hawfinch_decoder.sv
  tests/unit/decoder_tb.sv
)

# Build the testbench for a number of search positions
build() {
  local positions="$1"
  echo "building the testbench with ${positions} search positions"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -y rtl +libext+.sv "-GCHIEN_POSITIONS=${positions}" --top-module decoder_tb \
    -Mdir "${WORK}/obj_${positions}" -o decoder_tb "${SOURCES[@]}" > "${WORK}/build_${positions}.log" 2>&1 \
    || { tail -40 "${WORK}/build_${positions}.log"; echo "FAIL: testbench build"; exit 1; }
}

build 4

# Run one case, give PASS or FAIL
run_case() {
  local positions="$1"
  local name="$2"
  local seed="$3"
  shift 3
  local log="${WORK}/${name}_${positions}_${seed}.log"
  echo "case ${name}, ${positions} search positions, seed ${seed} $*"
  if "${WORK}/obj_${positions}/decoder_tb" "+case=${CASES}/${name}" "+seed=${seed}" "$@" > "${log}" 2>&1 \
     && grep -q '^PASS' "${log}"; then
    grep -E '^pass [0-9]+ \(' "${log}" | sed 's/^/  /'
    echo "  PASS"
    return 0
  fi
  grep -E '^(ERROR|FAIL)|%Error' "${log}" | head -10 | sed 's/^/  /'
  echo "  FAIL (log ${log})"
  return 1
}

# Generate the cases from the reference model
SCENARIOS=(clean light half_rows half_columns group_burst runs bursts heavy bis_failure flag_limits destroyed)
for name in "${SCENARIOS[@]}"; do
  python3 tests/unit/gen_decoder_case.py "${name}" "${CASES}/${name}" --seed 11
done

failures=0

# Full-rate queues first, then stalled queues and gaps in the scan
for name in "${SCENARIOS[@]}"; do
  run_case 4 "${name}" 1 || failures=$((failures + 1))
done
for name in light heavy bursts half_columns; do
  run_case 4 "${name}" 2 +drain=30 +gaps=20 || failures=$((failures + 1))
done
run_case 4 heavy 3 +drain=5 +gaps=40 || failures=$((failures + 1))

# The other ends of the accepted range of search positions
for positions in 2 6; do
  build "${positions}"
  for name in half_rows half_columns heavy; do
    run_case "${positions}" "${name}" 1 || failures=$((failures + 1))
  done
done

# Run a case that must fail
expect_failure() {
  local label="$1"
  shift
  echo "${label}: must fail"
  if run_case "$@" > "${WORK}/bad_run.txt"; then
    cat "${WORK}/bad_run.txt"
    echo "  the bad run passed"
    failures=$((failures + 1))
  else
    sed 's/  FAIL (log/  failed as it must (log/' "${WORK}/bad_run.txt"
  fi
}

# Change one expected symbol
rm -rf "${CASES}/bad_expectation"
cp -r "${CASES}/light" "${CASES}/bad_expectation"
python3 - "${CASES}/bad_expectation/block_1.hex" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[1234] = f"{int(lines[1234], 16) ^ 0x5a:02x}"
open(path, "w").write("\n".join(lines) + "\n")
EOF
expect_failure "one expected symbol changed" 4 bad_expectation 1

# Send pairs without waiting for rd_ready
expect_failure "scan that ignores rd_ready" 4 heavy 9 +drain=5 +ignore_ready=1

if [ "${failures}" -ne 0 ]; then
  echo "FAIL: ${failures} runs failed"
  exit 1
fi
echo "PASS: every decoder partition run"
