#!/bin/sh
# Mutant equivalence proof
# Exit 0 equal, 1 not equal, 2 no answer, and 3 or more when a step could not run
name=$1 level=$2 golden_rtl=$3 mutant_rtl=$4 work=$5 threads=$6 budget=$7

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram_dir=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_libs="$sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
cell_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
io_lefs="$platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
sram_lefs="$sram_dir/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"

# Pick the top, its libraries and clocks
case $level in
  partition)
    top=hawfinch_decoder boxes="" sdc=constraints/hawfinch_decoder.func.sdc
    libs=$cell_lib lefs=$cell_lefs clocks="'core_clk'" ;;
  chip)
    top=hawfinch_chip boxes=hawfinch_decoder sdc=constraints/hawfinch_chip.func.sdc
    libs="$cell_lib $io_lib $sram_libs" lefs="$cell_lefs $io_lefs $sram_lefs"
    clocks="'core_clk', 'rc_clk', 'host_clk', 'spi_sclk'" ;;
  chip_whole)
    top=hawfinch_chip boxes="" sdc=constraints/hawfinch_chip.func.sdc
    libs="$cell_lib $io_lib $sram_libs" lefs="$cell_lefs $io_lefs $sram_lefs"
    clocks="'core_clk', 'rc_clk', 'host_clk', 'spi_sclk'" ;;
  *)
    echo "mutant_proof: $name: unknown level $level"
    exit 4 ;;
esac

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work" || exit 5
work=$(realpath "$work") || exit 5
rm -rf "$work/in" "$work/net" "$work/report.json" "$work/equiv.log" "$work/difference.vcd"
mkdir -p "$work/in" || exit 5

# Write the reference from the unchanged RTL
echo "mutant_proof: $name: reference of $top from $golden_rtl"
box_options=""
for box in $boxes; do
  box_options="$box_options --blackbox $box"
done
lib_options=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$top" $lib_options $box_options -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  --threads "$threads" -y "$golden_rtl" $(ls "$golden_rtl"/*_pkg.sv) "$golden_rtl/$top.sv" > "$work/ref.out" 2>&1 \
  || { tail -20 "$work/ref.out"; exit 5; }

# Synthesize the mutant with the flow's own settings
echo "mutant_proof: $name: synthesis of the mutant from $mutant_rtl"
SYNTH_TOP=$top SYNTH_OUT="$work/net" SYNTH_SDC=$sdc SYNTH_RTL_DIRS="$mutant_rtl" \
  SYNTH_PACKAGES="$(ls "$mutant_rtl"/*_pkg.sv)" SYNTH_BLACKBOXES="$boxes" SYNTH_THREADS=$threads SYNTH_PARAMETERS= \
  SYNTH_LIBS="$libs" SYNTH_LEFS="$lefs" gatesyn "$(dirname "$0")/../synth.tcl" > "$work/synth.out" 2>&1 \
  || { tail -20 "$work/synth.out"; exit 5; }
grep '^synthesis:' "$work/synth.out"
cp "$work/net/synth.v" "$work/in/net.v" && cp -r "$work/net/stages" "$work/in/stages" || exit 5

# Prove the mutant's netlist against the reference, from reset
lib_list=$(printf "'%s', " $libs)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@BUDGET@|$budget|" \
  -e "s|@THREADS@|$threads|" "$(dirname "$0")/job.yaml.in" > "$work/job.yaml" || exit 5
if [ "$level" != partition ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
cd "$work" || exit 5
echo "mutant_proof: $name: eqcheck --config job.yaml in $work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep -E 'Verdict|Found difference|why' run.out | tail -3 || true
case $status in
  0) echo "mutant_proof: $name: EQUAL, the mutant changes no output of $top from reset" ;;
  1) echo "mutant_proof: $name: NOT EQUAL, an output of $top differs (difference.vcd)" ;;
  2) echo "mutant_proof: $name: NO ANSWER within $budget s" ;;
  *) echo "mutant_proof: $name: the check could not run (exit $status)" ;;
esac
exit $status
