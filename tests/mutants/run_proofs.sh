#!/bin/sh
# Surviving mutants: equivalence proofs
# Usage: tests/mutants/run_proofs.sh [NAME...], from the top of the repository
set -u

build=${BUILD:-build}/mutant-proofs
threads=${THREADS:-3}
budget=${PROOF_BUDGET:-1800}
rtl=${RTL_DIR:-rtl}
here=$(dirname "$0")

# Proof name, mutant patch, level, expected verdict, and a harness applied to both sides.
# The unchanged RTL must come out equal, and the controls not equal, so that the proof is seen to pass and to
# fail. Partition 99 changes an output at the partition's pins, which the stall block of the blocks run
# catches. A chip pass needs a whole block, which lies beyond the proof's search, so control_chip_15_stuck
# ends with no answer, while control_chip_96_fill differs a few cycles after the first block start.
# decoder_rd_beat is no mutant: it checks that the partition reads rd_beat only with rd_valid, which the
# harness of chip_15_idle_inputs needs. The chip_whole level keeps the partition inside the chip.
proofs="
unchanged_partition none partition equal
unchanged_chip none chip equal
chip_15 chip_15 chip equal
chip_15_idle_inputs chip_15 chip equal harness_idle_inputs
decoder_rd_beat decoder_rd_beat partition equal
chip_96 chip_96 chip equal
partition_7 partition_7 partition equal
partition_7_in_chip partition_7 chip_whole equal
partition_99 partition_99 partition differ
partition_103 partition_103 partition equal
control_partition_7_set control_partition_7_set partition differ
control_chip_15_stuck control_chip_15_stuck chip differ
control_chip_96_fill control_chip_96_fill chip differ
"

selected=" $* "
mkdir -p "$build"
rm -f "$build/verdicts.txt"

echo "$proofs" | while read -r name mutant level expected harness; do
  [ -n "$name" ] || continue
  if [ "$#" -gt 0 ] && [ "${selected#* $name }" = "$selected" ]; then
    continue
  fi
  work=$build/$name

  # Apply the mutant to a copy of the RTL, and the harness to both copies
  rm -rf "$work"
  mkdir -p "$work/golden" "$work/mutant"
  cp -r "$rtl" "$work/golden/rtl"
  cp -r "$rtl" "$work/mutant/rtl"
  applied=yes
  if [ "$mutant" != none ]; then
    patch -s -p1 -d "$work/mutant" < "$here/$mutant.patch" || applied=no
  fi
  if [ -n "$harness" ]; then
    patch -s -p1 -d "$work/golden" < "$here/$harness.patch" || applied=no
    patch -s -p1 -d "$work/mutant" < "$here/$harness.patch" || applied=no
  fi
  if [ "$applied" = no ]; then
    echo "mutants: $name: a patch does not apply to $rtl"
    echo "$name $level $expected patch 0 FAIL" >> "$build/verdicts.txt"
    continue
  fi

  echo "mutants: $name: proof at the $level level, expected $expected${harness:+, harness $harness}"
  start=$(date +%s)
  status=0
  sh tools/mutant_proof/run.sh "$name" "$level" "$work/golden/rtl" "$work/mutant/rtl" "$work/proof" "$threads" "$budget" \
    > "$work/proof.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep '^mutant_proof:' "$work/proof.log" | tail -1

  # Take a verdict only from the proof's own closing line, so that a crash is never read as one
  verdict=error
  case $status in
    0) grep -q "^mutant_proof: $name: EQUAL" "$work/proof.log" && verdict=equal ;;
    1) grep -q "^mutant_proof: $name: NOT EQUAL" "$work/proof.log" && verdict=differ ;;
    2) grep -q "^mutant_proof: $name: NO ANSWER" "$work/proof.log" && verdict=undecided ;;
  esac
  if [ "$verdict" = "$expected" ]; then
    result=PASS
  else
    result=FAIL
  fi
  echo "mutants: $name: $verdict after $seconds s, $result"
  echo "$name $level $expected $verdict $seconds $result" >> "$build/verdicts.txt"
done

# Summarize the run
if [ ! -s "$build/verdicts.txt" ]; then
  echo "mutants: FAIL, no proof ran"
  exit 1
fi
for name in "$@"; do
  if ! grep -q "^$name " "$build/verdicts.txt"; then
    echo "mutants: FAIL, no mutant named $name"
    exit 1
  fi
done
echo "mutants: name level expected verdict seconds result"
sed 's/^/mutants: /' "$build/verdicts.txt"
if grep -q ' FAIL$' "$build/verdicts.txt"; then
  echo "mutants: FAIL, $(grep -c ' FAIL$' "$build/verdicts.txt") of $(wc -l < "$build/verdicts.txt") as not expected"
  exit 1
fi
echo "mutants: PASS, $(wc -l < "$build/verdicts.txt") as expected"
