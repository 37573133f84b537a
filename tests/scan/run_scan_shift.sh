#!/usr/bin/env bash
# Scan shift through every chain of the chip netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

chip_netlist=${SCAN_CHIP_NETLIST:?SCAN_CHIP_NETLIST names the chip netlist}
decoder_netlist=${SCAN_DECODER_NETLIST:?SCAN_DECODER_NETLIST names the partition netlist}
chains=${SCAN_CHAINS:?SCAN_CHAINS names the chip chain report}
work=${SCAN_DIR:?SCAN_DIR names the work folder}
cell_lib=${SCAN_CELL_LIB:?SCAN_CELL_LIB names the cell Liberty}
four_state=${SCAN_FOUR_STATE:?SCAN_FOUR_STATE gives the four-state simulator command}
sram=${PDK_ROOT:?PDK_ROOT must point at the installed kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failures=()

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$chip_netlist" "$decoder_netlist" "$chains" "$cell_lib"; do
  [ -s "$file" ] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work/orders"
echo "scan: chip $chip_netlist, partition $decoder_netlist, chains $chains"

# Read the chain lengths from the report
lengths=()
while read -r word index rest; do
  [ -z "$word" ] && continue
  [[ "$word $index $rest" =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ lockups\ ([0-9]+)\ source\ [^\ ]+\ sink\ [^\ ]+$ ]] \
    || fail "unreadable line in $chains: $word $index $rest"
  [ "${BASH_REMATCH[1]}" -eq "${#lengths[@]}" ] || fail "chain ${BASH_REMATCH[1]} out of order in $chains"
  lengths+=("${BASH_REMATCH[2]}")
done < "$chains"
[ "${#lengths[@]}" -eq 4 ] || fail "$chains gives ${#lengths[@]} chains, not 4"
plusargs=()
for chain in 0 1 2 3; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done

# Trace the chains through both netlists
if ! python3 tests/scan/trace_chains.py --top hawfinch_chip --partition hawfinch_decoder --report "$chains" \
    --orders "$work/orders" "$chip_netlist" "$decoder_netlist"; then
  failures+=(trace)
fi

# Generate the cell models from Liberty, less those written by hand
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; delete sg13g2_dllrq_1; \
  write_verilog -noattr $work/cells.v" > /dev/null 2>&1 || fail "cell models not generated, see $work/cells.log"
echo "scan: $(grep -c '^module' "$work/cells.v") cell models generated from $cell_lib"

# Rename instances that share a net's name, which simulators refuse
python3 tests/scan/rename_clashes.py "$chip_netlist" "$work/chip.v" || fail "netlist copy not written"
python3 tests/scan/rename_clashes.py "$decoder_netlist" "$work/decoder.v" || fail "netlist copy not written"

cat > "$work/files.f" << EOF
+define+FUNCTIONAL
$work/cells.v
tests/scan/scan_cells.v
$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$work/decoder.v
$work/chip.v
tests/scan/scan_shift_tb.sv
EOF

# Name the flip-flops of the unknown bits that a run reports, where the traced chain has the reported length
name_unknown() {
  grep -E '^scan: chain [0-9]+ flop [0-9]+ unknown' "$1" | while read -r _ _ chain _ position _; do
    order="$work/orders/chain$chain.txt"
    if [ -f "$order" ] && [ "$(wc -l < "$order")" -eq "${lengths[$chain]}" ]; then
      echo "  chain $chain position $position: $(sed -n "$((position + 1))p" "$order")"
    fi
  done
}

# Judge a run by its last lines
judge() {
  local name=$1 log=$2
  grep -E '^(scan:|FAIL|PASS)' "$log" | sed "s/^/$name: /"
  name_unknown "$log"
  if grep -qx PASS "$log" && ! grep -q '^FAIL' "$log"; then
    echo "$name: passed"
  else
    echo "$name: failed (log $log)"
    failures+=("$name")
  fi
}

# Two-state run from a random start
echo "scan: building the two-state model in $work/two_state"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
    --x-assign unique --top-module scan_shift_tb -Mdir "$work/two_state" -o scan_shift_tb -f "$work/files.f" \
    > "$work/two_state_build.log" 2>&1; then
  "$work/two_state/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" \
    > "$work/two_state.log" 2>&1
  judge two-state "$work/two_state.log"
else
  tail -20 "$work/two_state_build.log"
  echo "two-state: build failed"
  failures+=(two-state)
fi

# Four-state run from unknown flip-flops
echo "scan: four-state run"
# shellcheck disable=SC2086
$four_state "$work/files.f" "${plusargs[@]}" > "$work/four_state.log" 2>&1
judge four-state "$work/four_state.log"

if [ "${#failures[@]}" -eq 0 ]; then
  echo "scan shift: PASS (chains of ${lengths[*]} flip-flops)"
else
  echo "scan shift: FAIL (${failures[*]})"
  exit 1
fi
