#!/usr/bin/env python3
import argparse
import re

NUMBER = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$")


def scale(rules, resistance, capacitance):
    table = None
    lines = []
    for line in rules.splitlines(keepends=True):
        fields = line.split()
        if line.startswith("Metal "):
            table = fields[2]
        if len(fields) == 4 and all(NUMBER.match(field) for field in fields):
            values = [float(field) for field in fields]
            # Resistance tables hold distances in the first three columns.
            if table != "RESOVER":
                values[1] *= capacitance
                values[2] *= capacitance
            values[3] *= resistance
            line = " ".join(f"{value:.6g}" for value in values) + "\n"
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()
    with open(args.rules) as source:
        text = scale(source.read(), args.resistance, args.capacitance)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
