#!/usr/bin/env bash
# Simulation file list: the RTL, then the kit cell, pad and SRAM models
set -euo pipefail
cd "$(dirname "$0")/.."

sram=${PDK_ROOT:?PDK_ROOT must point at the installed kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Take the RTL from design.json, else the packages first and then the rest
if [ -f design.json ]; then
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t files < <(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi

for model in tests/models/*.v \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  case " ${files[*]} " in *" $model "*) ;; *) files+=("$model") ;; esac
done
printf '%s\n' "${files[@]}"
