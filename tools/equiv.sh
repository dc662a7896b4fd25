#!/bin/sh
# usage: tools/equiv.sh NETLIST STAGES WORK, with DESIGN, RTL_FILES, BLACKBOXES, LIBS and THREADS set
set -eu
netlist=$1
stages=$2
rm -rf "$3"
mkdir -p "$3/in"
work=$(realpath "$3")

# reference without the scan outputs, which the RTL ties low
options=""
for box in ${BLACKBOXES:-}; do
    options="$options --blackbox $box"
done
for lib in $LIBS; do
    options="$options --lib $lib"
done
gatesyn ref --top "$DESIGN" --remove-port scan_out $options -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# netlist with scan_out turned into a wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

libraries=""
for lib in $LIBS; do
    libraries="$libraries'$lib', "
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
JOB

cd "$work"
if eqcheck --config job.yaml > equiv.log 2>&1; then
    tail -3 equiv.log
else
    status=$?
    tail -20 equiv.log
    exit $status
fi
