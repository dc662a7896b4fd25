#!/bin/sh
# usage: tools/equiv.sh NETLIST STAGES WORK, with DESIGN, RTL_FILES, BLACKBOXES, LIBS and THREADS set,
# and CLOCKS where the design has more clocks than core_clk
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
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out in the netlist's header")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

libraries=""
# With several clocks the checker compares each register's function only: glitches and crossings
# between the clocks are left to sign-off's own checks.
clocks=""
for clock in ${CLOCKS:-core_clk}; do
    clocks="$clocks'$clock', "
done
clocks=${clocks%, }
control_rule=""
if [ "$(echo ${CLOCKS:-core_clk} | wc -w)" -gt 1 ]; then
    control_rule="control_rule: off"
fi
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
clock: [$clocks]
$control_rule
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
