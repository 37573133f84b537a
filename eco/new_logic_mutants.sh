#!/usr/bin/env bash
# Hand mutants of the ECO's new logic against the patched testbench
set -u
cd "$(dirname "$0")/.."
source_tree=build/eco/src
work=build/eco/mutants
[ -f "$source_tree/applied" ] || { echo "mutants: run make eco-sources first"; exit 1; }
mkdir -p "$work"

# Each edit breaks one rule of bit 6
names=(set_any_result irq_no_enable no_clear)
edits=(
  "s/assign ev_block_failed = ev_block_drained \&\& (drained_result == RESULT_FAILED);/assign ev_block_failed = ev_block_drained;/"
  "s/irq <= |(((status \& ~status_clear) | status_events) \& irq_enable);/irq <= |(((status \& ~status_clear) | status_events) \& {1'b1, irq_enable[5:0]});/"
  "s/reg_wdata\[6:0\] : 7'b0000000;/{1'b0, reg_wdata[5:0]} : 7'b0000000;/"
)
survivors=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  rm -rf "${work:?}/$name" && cp -r "$source_tree" "$work/$name" && rm -rf "$work/$name/build"
  sed -i "${edits[$index]}" "$work/$name/rtl/hawfinch_registers.sv"
  if cmp -s "$source_tree/rtl/hawfinch_registers.sv" "$work/$name/rtl/hawfinch_registers.sv"; then
    echo "mutants: FAIL the edit of $name did not apply"
    exit 1
  fi
  if "$work/$name/tb/run_bench.sh" > "$work/$name.out" 2>&1; then
    echo "mutants: $name survived"
    survivors=$((survivors + 1))
  else
    echo "mutants: $name caught, $(grep -c ' FAIL ' "$work/$name.out") runs failed, first: $(grep -m1 -o 'BENCH FAIL.*' "$work/$name.out")"
  fi
done
[ "$survivors" -eq 0 ] || { echo "mutants: FAIL $survivors of ${#names[@]} survived"; exit 1; }
echo "mutants: PASS, all ${#names[@]} caught"
