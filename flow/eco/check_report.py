#!/usr/bin/env python3
import re
import sys

MISSES = ["setup misses slow", "hold misses slow", "hold misses fast", "slew violations slow",
          "capacitance violations slow", "fanout violations"]
LAYOUT = ["router violations", "antenna violations", "unrouted nets"]


def main(path):
    rows = {}
    with open(path) as report:
        text = report.read()
    for line in text.splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(-?\d+)\s+(-?\d+)$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    faults = [f"no row '{label}'" for label in MISSES + LAYOUT if label not in rows]
    if not faults:
        if not any(rows[label][0] for label in MISSES):
            faults.append("no miss was found before repair")
        faults += [f"{label}: {rows[label][1]} after repair" for label in MISSES + LAYOUT if rows[label][1]]
        if "Repaired:" not in text:
            faults.append("the report names no repair")
    for fault in faults:
        print(f"FAIL {path}: {fault}")
    if faults:
        return 1
    found = sum(rows[label][0] for label in MISSES)
    print(f"PASS {path}: {found} misses found and closed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
