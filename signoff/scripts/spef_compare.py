#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}


def read_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if scale is None:
        sys.exit(f"no *C_UNIT in {path}")
    return {name: value * scale for name, value in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--with-fill", required=True)
    parser.add_argument("--without-fill", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    filled = read_caps(arguments.with_fill)
    bare = read_caps(arguments.without_fill)
    if not filled or set(filled) != set(bare):
        sys.exit(f"{arguments.label}: the two extractions do not hold the same nets")
    total_filled = sum(filled.values())
    total_bare = sum(bare.values())
    print(f"{arguments.label}: {len(filled)} nets, {total_bare:.3f} pF without fill, {total_filled:.3f} pF with fill "
          f"({100 * (total_filled / total_bare - 1):+.1f}%)")
    if total_filled <= total_bare:
        sys.exit(f"{arguments.label}: the extraction with fill shows no added capacitance")
    rise = sorted(filled, key=lambda name: filled[name] - bare[name], reverse=True)
    for name in rise[:3]:
        print(f"{arguments.label}: net {name} {1000 * bare[name]:.2f} fF without fill, {1000 * filled[name]:.2f} fF with fill")


if __name__ == "__main__":
    main()
