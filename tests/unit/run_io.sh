#!/usr/bin/env bash
# Chip I/O unit tests
set -euo pipefail

REPOSITORY="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
WORK="${REPOSITORY}/build/io"
mkdir -p "${WORK}"
cd "${REPOSITORY}"

COMMON=(tests/models/sg13g2_sim_cells.v rtl/hawfinch_reset_sync.sv rtl/hawfinch_reset_control.sv rtl/hawfinch_async_fifo.sv)

declare -A SOURCES
SOURCES[io_reset_tb]="tests/unit/io_reset_tb.sv"
SOURCES[io_fifo_tb]="tests/unit/io_fifo_tb.sv"
SOURCES[io_spi_tb]="rtl/hawfinch_spi_slave.sv rtl/hawfinch_spi_bridge.sv tests/unit/io_spi_tb.sv"
SOURCES[io_host_tb]="rtl/hawfinch_host_port.sv rtl/hawfinch_drain.sv tests/unit/io_host_tb.sv"
SOURCES[io_deinterleaver_tb]="rtl/hawfinch_rc_capture.sv rtl/hawfinch_deinterleaver.sv tests/unit/io_deinterleaver_tb.sv"
BENCHES=(io_reset_tb io_fifo_tb io_spi_tb io_host_tb io_deinterleaver_tb)

# Build every testbench twice
# The second build swaps the synchronizer for a model whose first stage settles late at random.
build() {
  local bench="$1"
  local name="$2"
  local sync="$3"
  echo "building ${name}"
  # shellcheck disable=SC2086
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${bench}" -Mdir "${WORK}/${name}" -o "${bench}" "${sync}" "${COMMON[@]}" ${SOURCES[${bench}]} \
    > "${WORK}/${name}_build.log" 2>&1 \
    || { tail -40 "${WORK}/${name}_build.log"; echo "FAIL: ${name} build"; exit 1; }
}

for bench in "${BENCHES[@]}"; do
  build "${bench}" "${bench}" rtl/hawfinch_sync.sv
  if [ "${bench}" != io_reset_tb ]; then
    build "${bench}" "${bench}_settling" tests/models/hawfinch_sync_settling.sv
  fi
done

failures=0

# Run one case and expect PASS
run_case() {
  local bench="$1"
  local build="$2"
  local name="$3"
  shift 3
  local log="${WORK}/${build}_${name}.log"
  echo "${build} ${name} $*"
  if "${WORK}/${build}/${bench}" "$@" > "${log}" 2>&1 && grep -q '^PASS' "${log}"; then
    grep -vE '^(- |PASS)' "${log}" | sed 's/^/  /'
    echo "  PASS"
  else
    grep -m 10 -E '^(ERROR|FAIL|%Error)' "${log}" | sed 's/^/  /'
    echo "  FAIL (log ${log})"
    failures=$((failures + 1))
  fi
}

# Run one case with a corrupted observation and expect FAIL
run_corrupt() {
  local bench="$1"
  shift
  local log="${WORK}/${bench}_corrupt.log"
  echo "${bench} with one observed value corrupted, must fail"
  if "${WORK}/${bench}/${bench}" +corrupt "$@" > "${log}" 2>&1 && grep -q '^PASS' "${log}"; then
    echo "  the corrupted run passed (log ${log})"
    failures=$((failures + 1))
  elif grep -q '^FAIL' "${log}"; then
    grep -m 2 -E '^ERROR' "${log}" | sed 's/^/  /'
    echo "  failed as it must"
  else
    echo "  the corrupted run gave no verdict (log ${log})"
    failures=$((failures + 1))
  fi
}

run_case io_reset_tb io_reset_tb default

# Resets from either side of the FIFO in mid-traffic
for seed in 1 2; do
  run_case io_fifo_tb io_fifo_tb "seed${seed}" "+verilator+seed+${seed}"
  run_case io_fifo_tb io_fifo_tb_settling "seed${seed}" "+verilator+seed+${seed}"
done

# SPI frames, deselected right after the last edge
for seed in 1 2; do
  run_case io_spi_tb io_spi_tb "seed${seed}" "+verilator+seed+${seed}"
  run_case io_spi_tb io_spi_tb_settling "seed${seed}" "+verilator+seed+${seed}"
done

# Host clock slightly slower, slightly faster and at several phases
seed=3
for clock in 4970:2300 5030:0 4950:7100 5000:4999; do
  half="${clock%:*}"
  phase="${clock#*:}"
  for build in io_host_tb io_host_tb_settling; do
    run_case io_host_tb "${build}" "host${half}_phase${phase}" "+host_half_ps=${half}" "+host_phase_ps=${phase}" \
      "+verilator+seed+${seed}"
    seed=$((seed + 1))
  done
done

# Whole, cut, long and dropped blocks, and every reset in mid-block
for seed in 1 2; do
  run_case io_deinterleaver_tb io_deinterleaver_tb "seed${seed}" "+verilator+seed+${seed}"
  run_case io_deinterleaver_tb io_deinterleaver_tb_settling "seed${seed}" "+verilator+seed+${seed}"
done

for bench in "${BENCHES[@]}"; do
  run_corrupt "${bench}"
done

if [ "${failures}" -ne 0 ]; then
  echo "FAIL: ${failures} I/O unit runs failed"
  exit 1
fi
echo "PASS: every I/O unit run"
