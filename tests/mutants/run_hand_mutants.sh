#!/usr/bin/env bash
# Hand mutants of the register block
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/hand-mutants
threads=${MUTANT_THREADS:-4}
limit=${MUTANT_TIME_LIMIT:-900}
target=rtl/hawfinch_registers.sv
runs=(spi failure workload)

# Each edit breaks one rule of STATUS bit 6 or of REVISION
names=(set_any_result irq_no_enable no_clear metal_bit_0)
edits=(
  "s/assign ev_block_failed = ev_block_drained \&\& (drained_result == RESULT_FAILED);/assign ev_block_failed = ev_block_drained;/"
  "s/irq <= |(((status \& ~status_clear) | status_events) \& irq_enable);/irq <= |(((status \& ~status_clear) | status_events) \& {1'b1, irq_enable[5:0]});/"
  "s/reg_wdata\[6:0\] : 7'b0000000;/{1'b0, reg_wdata[5:0]} : 7'b0000000;/"
  "s/\.VALUE (METAL_REVISION\[index\])/.VALUE (METAL_REVISION[index] ^ (index == 0))/"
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
  echo "hand mutants: $*"
}

# Copy what the bench needs into a tree of its own
make_tree() {
  local tree=$work/$1
  rm -rf "$tree" && mkdir -p "$tree/tests" &&
    cp -r rtl tb "$tree/" &&
    cp -r tests/models tests/cases "$tree/tests/"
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

# Make the unmutated tree and one tree per mutant
log "copying the unmutated reference and each mutant into $work (${#names[@]} mutants)"
make_tree reference || { log "FAIL could not copy the reference"; exit 1; }
for index in "${!names[@]}"; do
  name=${names[$index]}
  if [ "$name" = reference ] || [ -z "$name" ]; then
    log "FAIL '$name' cannot name a mutant"
    exit 1
  fi
  make_tree "$name" || { log "FAIL could not copy the tree of $name"; exit 1; }
  sed -i "${edits[$index]}" "$work/$name/$target" || { log "FAIL the edit of $name is not a sed edit"; exit 1; }
  if cmp -s "$target" "$work/$name/$target"; then
    log "FAIL the edit of $name did not apply to $target"
    exit 1
  fi
  log "$name: $(diff "$target" "$work/$name/$target" | grep '^>' | sed 's/^> *//')"
done

# The reference must pass the same runs, or no mutant can be judged
log "reference: runs ${runs[*]} on the unmutated RTL, $threads jobs"
if ! run_bench reference "$threads"; then
  cat "$work/reference.out"
  log "FAIL the unmutated RTL does not pass the runs, so the mutants were not run"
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
