#!/bin/bash
set -euo pipefail

if (( $# != 7 )); then
    echo "usage: equiv.sh LEVEL BUILD_DIR \"RTL\" \"BLACKBOXES\" \"CLOCKS\" \"RESETS\" NETLIST" >&2
    exit 2
fi

level=$1
build=$(realpath "$2")
rtl=$3
boxes=$4
clocks=$5
resets=$6
netlist=$(realpath "$7")

work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

box_flags=""
for box in $boxes; do
    box_flags+=" --blackbox $box"
done
lib_flags=""
libs=""
for lib in $SYNTH_LIBS; do
    lib_flags+=" --lib $lib"
    libs+="'$lib', "
done

# reference without the scan outputs, which the RTL only ties low
gatesyn ref --top "$level" $lib_flags $box_flags -I rtl --ignore-assertions \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    --threads "$NUM_THREADS" -o "$work/in/ref.v" $rtl

# the netlist loses its scan outputs the same way
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end])
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[head_end:])
open(sys.argv[2], "w").write(head + body)
PY

cp -r "$build/synth/stages" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
clock_list=$(printf "'%s', " $clocks)
reset_map=$(printf "%s: 0, " $resets)
control_rule=""
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    control_rule="control_rule: off"
fi

# scan_mode is held as well, because its reset bypass is built of gates that
# the checker takes for a possible pulse on the clear pins
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
reset: {${reset_map%, }}
reset_cycles: 8
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $NUM_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$control_rule
YAML

cd "$work"
eqcheck --config job.yaml
