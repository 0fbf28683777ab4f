#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$(realpath "$2")
work=$(realpath -m "$3")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libraries=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
  done
done
libraries+=("$PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib" "$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib")

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in a stitched netlist, so neither side keeps them.
reference=(gatesyn ref --top "$top" --remove-port scan_out -o "$work/in/reference.v")
for library in "${libraries[@]}"; do
  reference+=(--lib "$library")
done
for module in $BLACKBOXES; do
  reference+=(--blackbox "$module")
done
(cd "$root" && "${reference[@]}" $RTL_FILES) > "$work/reference.log" 2>&1

# NETLIST
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(rf"^module\s+\\?{top}\b", text, re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(";")
header = re.sub(r",?\s*\bscan_out\b\s*(?=[,)])", "", module[:header_end], count=1)
header = header.replace("(,", "(")
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", module[header_end:], flags=re.M)
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON
cp -r "$HINTS" "$work/in/hints"

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
clocks=$(printf "'%s', " $CLOCKS)
control_rule=on
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
  # With two asynchronous clocks the rule cannot hold, and crossings are judged by sign-off instead.
  control_rule=off
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|${EQUIV_WALL:-1800}|" \
    "$root/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|error|ERROR" run.log | tail -5
exit ${status:-0}
