#!/usr/bin/env bash
# Hand mutants of the register block and the drained block's report
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/hand-mutants
threads=${MUTANT_THREADS:-4}
limit=${MUTANT_TIME_LIMIT:-900}
registers=rtl/hawfinch_registers.sv
core=rtl/hawfinch_core.sv

# Each edit breaks one rule of STATUS bit 6, STATUS bit 7, REVISION or the report of a drained block, and names
# the file it changes and the runs that can see it
names=()
targets=()
mutant_runs=()
edits=()
add_mutant() {
  names+=("$1")
  targets+=("$2")
  mutant_runs+=("$3")
  edits+=("$4")
}

# STATUS bit 6 (block_failed)
add_mutant failed_any_result "$registers" "stop_rule failure" \
  "s/assign ev_block_failed = ev_block_drained \&\& (drained_result == RESULT_FAILED);/assign ev_block_failed = ev_block_drained;/"
add_mutant failed_irq_no_enable "$registers" "failure" \
  "s/irq <= |(((status \& ~status_clear) | status_events) \& irq_enable);/irq <= |(((status \& ~status_clear) | status_events) \& {irq_enable[7], 1'b1, irq_enable[5:0]});/"
add_mutant failed_no_clear "$registers" "failure" \
  "s/reg_wdata\[7:0\] : 8'b00000000;/{reg_wdata[7], 1'b0, reg_wdata[5:0]} : 8'b00000000;/"

# STATUS bit 7 (block_unverified)
add_mutant unverified_any_result "$registers" "stop_rule spi" \
  "s/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_UNVERIFIED);/assign ev_block_unverified = ev_block_drained;/"
add_mutant unverified_on_failed "$registers" "failure spi" \
  "s/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_UNVERIFIED);/assign ev_block_unverified = ev_block_drained \&\& (drained_result == RESULT_FAILED);/"
add_mutant unverified_irq_no_enable "$registers" "spi" \
  "s/irq <= |(((status \& ~status_clear) | status_events) \& irq_enable);/irq <= |(((status \& ~status_clear) | status_events) \& {1'b1, irq_enable[6:0]});/"
add_mutant unverified_no_clear "$registers" "spi" \
  "s/reg_wdata\[7:0\] : 8'b00000000;/{1'b0, reg_wdata[6:0]} : 8'b00000000;/"
add_mutant unverified_clear_wins "$registers" "spi" \
  "s/status <= (status \& ~status_clear) | status_events;/status <= ((status \& ~status_clear) | status_events) \& ~{status_clear[7], 7'b0000000};/"
add_mutant status_read_6_0 "$registers" "spi" \
  "s/ADDR_STATUS: read_value = {8'h00, status};/ADDR_STATUS: read_value = {9'h000, status[6:0]};/"
add_mutant enable_6_0 "$registers" "spi" \
  "s/irq_enable <= reg_wdata\[7:0\];/irq_enable <= {1'b0, reg_wdata[6:0]};/"
add_mutant irq_enable_high_byte "$registers" "spi" \
  "s/ADDR_IRQ_ENABLE: read_value = {8'h00, irq_enable};/ADDR_IRQ_ENABLE: read_value = {irq_enable, irq_enable};/"

# REVISION (0x0300)
add_mutant revision_0200 "$registers" "spi" \
  "s/localparam logic \[7:0\] BASE_REVISION = 8'h03;/localparam logic [7:0] BASE_REVISION = 8'h02;/"
add_mutant revision_0301 "$registers" "spi" \
  "s/\.VALUE (METAL_REVISION\[index\])/.VALUE (METAL_REVISION[index] ^ (index == 0))/"
add_mutant revision_0302 "$registers" "spi" \
  "s/\.VALUE (METAL_REVISION\[index\])/.VALUE (METAL_REVISION[index] ^ (index == 1))/"

# Report of a drained block on the decoder reset again, as before the mend
add_mutant report_on_decoder_reset "$core" "reset_report" \
  "s/\.report_rst_n      (core_rst_n),/.report_rst_n      (decoder_rst_n),/"

# Let the command line name other mutants, as NAME=SED-EDIT, of MUTANT_TARGET through MUTANT_RUNS
if [ $# -gt 0 ]; then
  names=()
  targets=()
  mutant_runs=()
  edits=()
  for mutant in "$@"; do
    add_mutant "${mutant%%=*}" "${MUTANT_TARGET:-$registers}" "${MUTANT_RUNS:-spi failure stop_rule}" "${mutant#*=}"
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

# Run the bench in one tree through the given runs, with its output beside the tree
run_bench() {
  local name=$1 jobs=$2
  shift 2
  BENCH_BUILD=quick BENCH_JOBS=$jobs timeout "$limit" "$work/$name/tb/run_bench.sh" "$@" > "$work/$name.out" 2>&1
}

# Judge one mutant and leave its verdict in NAME.verdict
judge_mutant() {
  local index=$1 name=${names[$1]} start=$SECONDS status table failed first verdict
  local -a runs
  read -ra runs <<< "${mutant_runs[$index]}"
  run_bench "$name" 1 "${runs[@]}"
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

# Make the unmutated tree and one tree per mutant, each with exactly one line of its target changed
log "copying the unmutated reference and each mutant into $work (${#names[@]} mutants)"
make_tree reference || { log "FAIL could not copy the reference"; exit 1; }
for index in "${!names[@]}"; do
  name=${names[$index]}
  target=${targets[$index]}
  if [ "$name" = reference ] || [ -z "$name" ]; then
    log "FAIL '$name' cannot name a mutant"
    exit 1
  fi
  if [ ! -f "$target" ]; then
    log "FAIL the target of $name, $target, is not a file"
    exit 1
  fi
  make_tree "$name" || { log "FAIL could not copy the tree of $name"; exit 1; }
  sed -i "${edits[$index]}" "$work/$name/$target" || { log "FAIL the edit of $name is not a sed edit"; exit 1; }
  changed=$(diff "$target" "$work/$name/$target" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    log "FAIL the edit of $name changed $changed lines of $target, not one"
    exit 1
  fi
  log "$name ($target, runs ${mutant_runs[$index]}): $(diff "$target" "$work/$name/$target" | grep '^>' | sed 's/^> *//')"
done

# The reference must pass every run that a mutant takes, or no mutant can be judged
mapfile -t reference_runs < <(printf '%s\n' ${mutant_runs[@]} | awk '!seen[$0]++')
log "reference: runs ${reference_runs[*]} on the unmutated RTL, $threads jobs"
if ! run_bench reference "$threads" "${reference_runs[@]}"; then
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
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  log "${names[$index]} started"
  judge_mutant "$index" &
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
