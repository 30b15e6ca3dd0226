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
jobs=(job)

# PAIRED JOB
# Mode strict pairs every register of the RTL with one flip-flop and proves its next state, which mode replace
# leaves free. polarity: either admits preset registers, which the layout holds inverted in reset flip-flops
# (u_fill.clearing). control_rule: off is needed because the stitched chains read registers on scan data pins,
# where the RTL has no reader. The replace job above still applies the control rule.
if [ "${EQ_PAIRED:-0}" = 1 ]; then
  sed -e '/^mode:/d' -e 's#out/report.json#out/paired.json#' -e 's#out/eqcheck.log#out/paired.log#' \
    "$work/job.yaml" > "$work/paired.yaml"
  printf 'mode: strict\npolarity: either\ncontrols: plain\ncontrol_rule: off\n' >> "$work/paired.yaml"
  jobs+=(paired)
fi

# PROOFS
cd "$work"
results=()
for job in "${jobs[@]}"; do
  start=$SECONDS
  status=0
  eqcheck --config "$job.yaml" || status=$?
  results+=("$job:$status:$((SECONDS - start))")
done

# VERDICTS
# Every job must exit 0 with every compare point proved. With EQ_EXPECT_DIFFERENCE set to a register bit, the
# run passes only if a job found that register's next state to differ.
python3 - "$work" "$netlist" "${results[@]}" <<'PY'
import json
import os
import re
import sys

work, netlist = sys.argv[1], sys.argv[2]
results = [entry.split(":") for entry in sys.argv[3:]]
required = os.environ.get("EQ_REGISTERS", "").split()
expected = os.environ.get("EQ_EXPECT_DIFFERENCE", "")
reports = {"job": "out/report.json", "paired": "out/paired.json"}
lines = []
failures = []

# GOLDEN REGISTERS
golden = open(os.path.join(work, "in/ref.v")).read()
ranges = {}
for high, low, name in re.findall(r"\b(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", golden):
    ranges[name.lstrip("\\")] = (int(high), int(low))


def expand(expression):
    bits = []
    expression = expression.strip()
    if expression.startswith("{"):
        for part in expression[1:-1].split(","):
            bits += expand(part)
        return bits
    # An escaped name ends at a blank and may hold brackets of its own.
    match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        return [None]
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        high, low = ranges.get(name, (None, None))
        if high is None:
            return [name]
    else:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
    return [f"{name}[{index}]" for index in range(high, low - 1, -1)]


register_bits = []
cells = re.finditer(r"\\\$(?:a|s|al)?dff\w*\s+#\(.*?\)\s+(\S+)\s*\((.*?)\);", golden, re.S)
for cell in cells:
    output = re.search(r"\.Q\((.*?)\)\s*(?:,|$)", cell.group(2), re.S)
    if output:
        register_bits += expand(output.group(1))[::-1]

# SYNTHESIS LADDER
removed = set()
kept = {}
ladder = os.path.join(work, "in/stages/ladder.txt")
if os.path.exists(ladder):
    for row in open(ladder):
        fields = row.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "removed":
            removed.add(fields[0])
        elif len(fields) >= 3 and fields[1] == "kept":
            kept[fields[0]] = fields[2]
candidate = set(name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(", open(os.path.join(work, "in/net.v")).read(), re.M))

# REPORTS
found_difference = False
paired_passed = False
for job, status, seconds in results:
    status = int(status)
    try:
        report = json.load(open(os.path.join(work, reports[job])))
    except (OSError, ValueError) as error:
        failures.append(f"{job}: no report ({error})")
        continue
    name = "replace" if job == "job" else "paired"
    designs = {design["role"]: design for design in report["designs"]}
    golden_points = designs["golden"]["compare_points"]
    candidate_points = designs["candidate"]["compare_points"]
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    collected = golden_points["collected"]
    left = sum(golden_points[key] + candidate_points[key] for key in ("open", "broken", "agreed_open"))
    passed = (status == 0 and report["verdict"] == "EQUIVALENT" and comparison["sat_result"] == "UNSAT"
              and compared == collected == comparison["compare_points_comparable"] and left == 0
              and candidate_points["one_sided"] == 0)
    lines.append(f"{name}: {report['verdict']} (exit {status}) in {seconds} s, {compared if passed else 0} of {collected} compare points proved "
                 f"({golden_points['top_outputs']} outputs, {report['counted']['box_pins_compared']} box pins, "
                 f"{collected - golden_points['top_outputs'] - report['counted']['box_pins_compared']} other)")
    if job == "paired":
        stores = report["counted"]["stores"]
        spare = golden_points["one_sided"]
        if passed and spare != len(removed):
            passed = False
            failures.append(f"paired: {spare} registers of the RTL have no partner, but synthesis removed {len(removed)} as unread")
        if passed:
            paired_passed = True
            lines.append(f"paired: {stores[0] - spare} of {stores[0]} registers of the RTL proved register by register, "
                         f"{spare} unread and removed by synthesis")
    if status != 0 or not passed:
        failures.append(f"{name}: {report['verdict']} (exit {status}): {report.get('why', '')}")
    diagnosis = report.get("diagnosis") or {}
    for point in diagnosis.get("open", []):
        failures.append(f"{name}: undecided {point['point']} ({point['reason']})")
    for point in diagnosis.get("failing", []):
        if expected and point.get("candidate", "").startswith(expected + "$") and status in (1, 2):
            found_difference = True
            lines.append(f"{name}: difference found at {expected} ({point['golden']} of the RTL)")

# REQUIRED REGISTERS
for prefix in required:
    bits = [bit for bit in register_bits if bit and (bit == prefix or bit.startswith(prefix + "[") or bit.startswith(prefix + "."))]
    missing = [bit for bit in bits if bit in removed or kept.get(bit) not in candidate]
    if not bits or missing:
        failures.append(f"registers {prefix}: {len(bits)} bits in the RTL, {len(missing)} of them without a flip-flop "
                        f"in the netlist {' '.join(missing[:8])}")
    elif paired_passed:
        lines.append(f"registers {prefix}: {len(bits)} of {len(bits)} bits proved register by register")
    else:
        failures.append(f"registers {prefix}: {len(bits)} bits not proved, the paired job did not pass")

if expected:
    verdict = "PASS" if found_difference else "FAIL"
    lines.append(f"{verdict} the proof of {os.path.basename(netlist)} fails at {expected}" if found_difference
                 else f"{verdict} no job found a difference at {expected}")
else:
    lines += [f"FAULT {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} {os.path.basename(netlist)} {'not ' if failures else ''}proved equal to the RTL")
text = "\n".join(lines) + "\n"
open(os.path.join(work, "summary.txt"), "w").write(text)
print(text, end="")
sys.exit(0 if verdict == "PASS" else 1)
PY
