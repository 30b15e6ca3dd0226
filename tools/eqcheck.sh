#!/usr/bin/env bash
set -euo pipefail
top=$1
netlist=$(realpath "$2")
work=$(realpath -m "$3")
stages=$(realpath "$4")
shift 4
libs=()
while [ "$1" != "--" ]; do
  libs+=("$(realpath "$1")")
  shift
done
shift
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# INPUTS
# eqcheck refuses links and inputs beside its job, so everything is copied one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cp -r "$stages" "$work/in/stages"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" "${rtl[@]}" > "$work/out/ref.log" 2>&1

# The scan outputs exist only in the layout, so they become inner wires of the candidate.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+\w+\s*\()(.*?)(\);)", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + m.group(3), text, count=1, flags=re.S)
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
open(sys.argv[2], "w").write(text)
PY

# JOB
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_BUDGET_S:-900}
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
