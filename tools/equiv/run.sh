#!/bin/sh
# Partition equivalence
set -e
top=$1 netlist=$2 stages=$3 work=$4 lib=$5 threads=$6 rtl_dirs=$7 packages=$8

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the flow connects
top_file=""
library_dirs=""
for dir in $rtl_dirs; do
  library_dirs="$library_dirs -y $dir"
  if [ -z "$top_file" ] && [ -f "$dir/$top.sv" ]; then
    top_file="$dir/$top.sv"
  fi
done
echo "equiv: reference of $top from $top_file"
gatesyn ref --top "$top" --lib "$lib" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  --remove-port scan_out --threads "$threads" $library_dirs $packages "$top_file"

# Netlist copy with the scan outputs turned into inner wires
echo "equiv: netlist $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = text[:header_end]
ports = re.search(r"module\s+\S+\s*\((.*)\);", header, re.S).group(1)
kept = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
header = header.replace(ports, "\n    " + ",\n    ".join(kept))
body, count = re.subn(r"^(\s*)output(\s+\[3:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[header_end:], flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out output declaration in the netlist")
open(sys.argv[2], "w").write(header + body)
PY
cp -r "$stages" "$work/in/stages"

sed -e "s|@TOP@|$top|g" -e "s|@LIB@|$lib|g" -e "s|@BUDGET@|3600|" -e "s|@THREADS@|$threads|" \
  "$(dirname "$0")/decoder.yaml.in" > "$work/job.yaml"
cd "$work"
echo "equiv: eqcheck --config job.yaml in $work"
status=0
eqcheck --config job.yaml || status=$?
tail -5 equiv.log 2>/dev/null || true
case $status in
  0) echo "equiv: PASS, $top netlist equals its RTL" ;;
  1) echo "equiv: FAIL, not equivalent" ;;
  *) echo "equiv: FAIL, no answer (exit $status)" ;;
esac
exit $status
