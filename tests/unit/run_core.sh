#!/usr/bin/env bash
# Core unit and smoke tests
set -uo pipefail

REPOSITORY="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
WORK="${REPOSITORY}/build/core"
SRAM_MODELS="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "${WORK}"
cd "${REPOSITORY}"

# Compile the kit's SRAM models in their functional form
MEMORIES=(
  -DFUNCTIONAL
  "${SRAM_MODELS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "${SRAM_MODELS}/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "${SRAM_MODELS}/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
)
for model in "${MEMORIES[@]:1}"; do
  [ -f "${model}" ] || { echo "FAIL: missing SRAM model ${model}"; exit 1; }
done

FAILURES=0
SELECTED="${1:-all}"
case "${SELECTED}" in
  all|station|distributor|sequencer|flags|controller|registers|smoke) ;;
  *) echo "FAIL: unknown test ${SELECTED} (all, station, distributor, sequencer, flags, controller, registers, smoke)"; exit 1 ;;
esac

# Stop a simulation that hangs
RUN_LIMIT=1800

# Build one testbench
build() {
  local name="$1"
  shift
  echo "building ${name}"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}" -Mdir "${WORK}/${name}" -o "${name}" "$@" tests/unit/${name}.sv \
    > "${WORK}/${name}.build.log" 2>&1 \
    || { tail -30 "${WORK}/${name}.build.log"; echo "FAIL: ${name} build"; FAILURES=$((FAILURES + 1)); return 1; }
}

# Run a testbench that must pass
expect_pass() {
  local name="$1"
  shift
  echo "running ${name} $*"
  timeout "${RUN_LIMIT}" "${WORK}/${name}/${name}" "$@" > "${WORK}/${name}.log" 2>&1
  grep -v '^- ' "${WORK}/${name}.log" | sed 's/^/  /'
  if [ "$(grep -c '^PASS$' "${WORK}/${name}.log")" -ne 1 ] || grep -q 'FAIL:\|%Error' "${WORK}/${name}.log"; then
    echo "FAIL: ${name}"
    FAILURES=$((FAILURES + 1))
  fi
}

# Run a testbench on a bad input, which it must reject
expect_fail() {
  local name="$1"
  shift
  echo "running ${name} $* (must fail)"
  timeout "${RUN_LIMIT}" "${WORK}/${name}/${name}" "$@" > "${WORK}/${name}.fault.log" 2>&1
  if grep -q 'FAIL:\|%Error' "${WORK}/${name}.fault.log" && ! grep -q '^PASS$' "${WORK}/${name}.fault.log"; then
    echo "  rejected: $(grep -m1 'FAIL:\|%Error' "${WORK}/${name}.fault.log")"
  else
    echo "FAIL: ${name} accepted a bad input ($*)"
    FAILURES=$((FAILURES + 1))
  fi
}

selected() {
  [ "${SELECTED}" = "all" ] || [ "${SELECTED}" = "$1" ]
}

if selected station; then
  if build core_station_tb rtl/hawfinch_clock_gate.sv rtl/hawfinch_bank_station.sv rtl/hawfinch_sram_1024x32.sv \
      tests/models/sg13g2_sim_cells.v "${MEMORIES[@]}"; then
    expect_pass core_station_tb
    expect_fail core_station_tb +fault_latency
    expect_fail core_station_tb +fault_pattern
    expect_fail core_station_tb +fault_collision
  fi
fi

if selected distributor; then
  if build core_distributor_tb rtl/hawfinch_clock_gate.sv rtl/hawfinch_bank_station.sv rtl/hawfinch_sram_1024x32.sv \
      rtl/hawfinch_correction_distributor.sv tests/models/sg13g2_sim_cells.v "${MEMORIES[@]}"; then
    expect_pass core_distributor_tb
    expect_fail core_distributor_tb +fault_value
    expect_fail core_distributor_tb +fault_merge
  fi
fi

if selected sequencer; then
  if build core_sequencer_tb rtl/hawfinch_clock_gate.sv rtl/hawfinch_bank_station.sv rtl/hawfinch_sram_1024x32.sv \
      rtl/hawfinch_sram_256x16.sv rtl/hawfinch_flag_port.sv rtl/hawfinch_scan_sequencer.sv tests/models/sg13g2_sim_cells.v \
      "${MEMORIES[@]}"; then
    expect_pass core_sequencer_tb
    expect_fail core_sequencer_tb +fault_order
    expect_fail core_sequencer_tb +fault_flag
  fi
fi

if selected flags; then
  if build core_flag_port_tb rtl/hawfinch_clock_gate.sv rtl/hawfinch_flag_port.sv rtl/hawfinch_sram_1024x32.sv \
      tests/models/sg13g2_sim_cells.v "${MEMORIES[@]}"; then
    expect_pass core_flag_port_tb
    expect_fail core_flag_port_tb +fault_read
  fi
fi

if selected controller; then
  if build core_pass_controller_tb rtl/hawfinch_pass_controller.sv; then
    expect_pass core_pass_controller_tb
    expect_fail core_pass_controller_tb +fault_rule
  fi
fi

if selected registers; then
  if build core_registers_tb rtl/hawfinch_registers.sv rtl/hawfinch_metal_bit.sv tests/models/sg13g2_sim_cells.v; then
    expect_pass core_registers_tb
    expect_fail core_registers_tb +fault_dropped
  fi
fi

if selected smoke; then
  CHIP_SOURCES=(rtl/hawfinch_gf_pkg.sv $(ls rtl/*.sv | grep -v hawfinch_gf_pkg.sv) tests/models/sg13g2_sim_cells.v
                tests/models/sg13g2_io_sim.v)
  if build core_smoke_tb "${CHIP_SOURCES[@]}" "${MEMORIES[@]}"; then
    expect_pass core_smoke_tb
    # Bad input: the expected words of another block
    if [ -f tests/cases/flags.out.hex ]; then
      expect_fail core_smoke_tb +words=tests/cases/flags.out.hex
    else
      echo "FAIL: tests/cases/flags.out.hex is missing"
      FAILURES=$((FAILURES + 1))
    fi
  fi
fi

if [ "${FAILURES}" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL: ${FAILURES} failures"
  exit 1
fi
