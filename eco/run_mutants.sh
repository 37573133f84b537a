#!/usr/bin/env bash
# Hand mutants of the ECO's register block
set -uo pipefail
cd "$(dirname "$0")/.."

source_tree=${ECO_SOURCES:-build/eco/src}
work=${ECO_MUTANT_DIR:-build/eco/mutants}
threads=${MUTANT_THREADS:-4}
limit=${MUTANT_TIME_LIMIT:-900}
target=rtl/hawfinch_registers.sv
runs=(spi failure stop_rule)

# Each edit breaks one rule of STATUS bit 7, its interrupt or REVISION
names=(
  unverified_any_result
  unverified_on_failed
  irq_no_enable
  no_clear
  clear_wins
  revision_0200
  revision_0203
  status_read_6_0
  enable_6_0
  irq_enable_high_byte
)
edits=(
  "s/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_UNVERIFIED);/assign ev_block_unverified = ev_block_drained;/"
  "s/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_UNVERIFIED);/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_FAILED);/"
  "s/irq <= |(((status \& ~status_clear) | status_events) \& irq_enable);/irq <= |(((status \& ~status_clear) | status_events) \& {1'b1, irq_enable[6:0]});/"
  "s/reg_wdata\[7:0\] : 8'b00000000;/{1'b0, reg_wdata[6:0]} : 8'b00000000;/"
  "s/status <= (status \& ~status_clear) | status_events;/status <= ((status \& ~status_clear) | status_events) \& ~{status_clear[7], 7'b0000000};/"
  "s/localparam logic \[7:0\] METAL_REVISION = 8'h01;/localparam logic [7:0] METAL_REVISION = 8'h00;/"
  "s/\.VALUE (METAL_REVISION\[index\])/.VALUE (METAL_REVISION[index] ^ (index == 1))/"
  "s/ADDR_STATUS: read_value = {8'h00, status};/ADDR_STATUS: read_value = {9'h000, status[6:0]};/"
  "s/irq_enable <= reg_wdata\[7:0\];/irq_enable <= {1'b0, reg_wdata[6:0]};/"
  "s/ADDR_IRQ_ENABLE: read_value = {8'h00, irq_enable};/ADDR_IRQ_ENABLE: read_value = {irq_enable, irq_enable};/"
)

# Let the command line name other mutants, as NAME=SED-EDIT
if [ $# -gt 0 ]; then
  names=()
  edits=()
  for mutant in "$@"; do
    names+=("${mutant%%=*}")
    edits+=("${mutant#*=}")
  done
fi

log() {
  echo "eco mutants: $*"
}

# The patched tree must be there and newer than every ECO patch
if [ ! -f "$source_tree/applied" ] || [ ! -f "$source_tree/$target" ] || [ ! -x "$source_tree/tb/run_bench.sh" ]; then
  log "FAIL no patched tree in $source_tree, run make eco-sources first"
  exit 1
fi
stale=$(find eco -name '*.patch' -newer "$source_tree/applied")
if [ -n "$stale" ]; then
  log "FAIL $source_tree is older than ${stale//$'\n'/ }, run make eco-sources again"
  exit 1
fi

# Copy the patched tree for the reference and for each mutant, without its build
make_tree() {
  local tree=$work/$1
  rm -rf "$tree" && mkdir -p "$tree/tests" &&
    cp -r "$source_tree/rtl" "$source_tree/tb" "$tree/" &&
    cp -r "$source_tree/tests/models" "$source_tree/tests/cases" "$tree/tests/"
}

# Run the bench in one tree, with its output beside the tree
run_bench() {
  local name=$1 jobs=$2
  BENCH_BUILD=quick BENCH_JOBS=$jobs timeout "$limit" "$work/$name/tb/run_bench.sh" "${runs[@]}" \
    > "$work/$name.out" 2>&1
}

# Judge one mutant and leave its verdict in NAME.verdict
judge_mutant() {
  local name=$1 start=$SECONDS status table failed first verdict
  run_bench "$name" 1
  status=$?
  table=$(grep -cE "^($(IFS='|'; echo "${runs[*]}")) +(PASS|FAIL) " "$work/$name.out")
  failed=$(awk '$2 == "FAIL" { printf "%s ", $1 }' "$work/$name.out")
  first=$(grep -m1 -o 'BENCH FAIL.*' "$work/$name.out")
  if [ "$status" -eq 124 ]; then
    verdict="not run: the bench ran past its limit of $limit s"
  elif [ "$status" -eq 0 ]; then
    verdict=survived
  elif [ "$table" -ne "${#runs[@]}" ]; then
    verdict="not run: the bench reported $table of ${#runs[@]} runs (exit $status)"
  elif [ -z "$first" ]; then
    verdict="not run: runs $failed failed without a testbench message"
  else
    verdict=caught
  fi
  echo "$verdict" > "$work/$name.verdict"
  if [ "$verdict" = caught ]; then
    log "$name caught in $((SECONDS - start)) s, failed runs: ${failed% }; first: $first"
  else
    log "$name $verdict, after $((SECONDS - start)) s, see $work/$name.out"
  fi
}

start=$SECONDS
mkdir -p "$work"

# Make the reference tree and one tree per mutant, each with exactly one line changed
log "copying $source_tree for the reference and each mutant into $work (${#names[@]} mutants)"
make_tree reference || { log "FAIL could not copy the reference"; exit 1; }
for index in "${!names[@]}"; do
  name=${names[$index]}
  if [ "$name" = reference ] || [ -z "$name" ]; then
    log "FAIL '$name' cannot name a mutant"
    exit 1
  fi
  make_tree "$name" || { log "FAIL could not copy the tree of $name"; exit 1; }
  sed -i "${edits[$index]}" "$work/$name/$target" || { log "FAIL the edit of $name is not a sed edit"; exit 1; }
  changed=$(diff "$source_tree/$target" "$work/$name/$target" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    log "FAIL the edit of $name changed $changed lines of $target, not one"
    exit 1
  fi
  log "$name: $(diff "$source_tree/$target" "$work/$name/$target" | grep '^>' | sed 's/^> *//')"
done

# The reference must pass the same runs, or no mutant can be judged
log "reference: runs ${runs[*]} on the patched RTL, $threads jobs"
if ! run_bench reference "$threads"; then
  cat "$work/reference.out"
  log "FAIL the patched RTL does not pass the runs, so the mutants were not run"
  exit 1
fi
log "reference passed in $((SECONDS - start)) s"

# Start each mutant from the reference's build, so that only the files it changes are compiled
for name in "${names[@]}"; do
  rm -f "$work/$name.verdict"
  mkdir -p "$work/$name/build/tb"
  cp -a "$work/reference/build/tb/bench" "$work/$name/build/tb/"
done

# Run up to one mutant per thread at a time
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  log "$name started"
  judge_mutant "$name" &
done
wait

caught=0
for name in "${names[@]}"; do
  verdict=$(cat "$work/$name.verdict" 2> /dev/null || echo "not run: no verdict")
  [ "$verdict" = caught ] && caught=$((caught + 1))
done
log "${#names[@]} mutants in $((SECONDS - start)) s, $caught caught"
if [ "$caught" -ne "${#names[@]}" ]; then
  for name in "${names[@]}"; do
    verdict=$(cat "$work/$name.verdict" 2> /dev/null || echo "not run: no verdict")
    [ "$verdict" = caught ] || log "FAIL $name $verdict"
  done
  exit 1
fi
log "PASS, every mutant caught"
