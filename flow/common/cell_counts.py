#!/usr/bin/env python3
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def main():
    netlist, libs = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libs)
    text = open(netlist).read()
    counts = Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
    kinds = {
        "flops": lambda cell: re.match(r"sg13g2_s?df", cell),
        "clock gates": lambda cell: "lgcp" in cell,
        "buffers": lambda cell: re.match(r"sg13g2_(buf|dlygate)", cell),
        "inverters": lambda cell: cell.startswith("sg13g2_inv"),
        "ties": lambda cell: cell.startswith("sg13g2_tie"),
        "macros": lambda cell: cell.startswith("RM_"),
    }
    total = sum(counts.values())
    cell_area = sum(areas.get(cell, 0) * count for cell, count in counts.items() if not cell.startswith("RM_"))
    macro_area = sum(areas.get(cell, 0) * count for cell, count in counts.items() if cell.startswith("RM_"))
    print(f"{'cells':<14}{total:>8}")
    for kind, test in kinds.items():
        print(f"{kind:<14}{sum(count for cell, count in counts.items() if test(cell)):>8}")
    print(f"{'cell area':<14}{cell_area:>12.1f} um2")
    print(f"{'macro area':<14}{macro_area:>12.1f} um2")
    print()
    for cell, count in sorted(counts.items()):
        print(f"{cell:<36}{count:>8}")


if __name__ == "__main__":
    main()
