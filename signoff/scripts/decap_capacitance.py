#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "FILL_REPORT"), required=True)
    return parser.parse_args()


def simulate(deck, work):
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    os.makedirs(work, exist_ok=True)
    # ngspice finds the kit's models through the start-up file beside the deck.
    shutil.copy(os.path.join(pdk, "libs.tech/ngspice/.spiceinit"), work)
    shutil.copy(deck, work)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=work, env=environment,
                            capture_output=True, text=True)
    values = dict(re.findall(r"^decap(\d) = (\S+)", result.stdout, re.M))
    if result.returncode != 0 or set(values) != {"8", "4"}:
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("the decoupling cells could not be simulated")
    return {"sg13g2_decap_8": -float(values["8"]), "sg13g2_decap_4": -float(values["4"])}


def main():
    arguments = parse_arguments()
    capacitance = simulate(arguments.deck, arguments.work)
    for cell in CELLS:
        print(f"{cell}: {capacitance[cell] * 1e15:.2f} fF between VDD and VSS at 1.2 V, typical")
    for level, path in arguments.report:
        counts = {}
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] in CELLS:
                    counts[fields[0]] = int(fields[1])
        if not counts:
            sys.exit(f"no decoupling cell counts in {path}")
        total = sum(counts.get(cell, 0) * capacitance[cell] for cell in CELLS)
        listed = ", ".join(f"{counts.get(cell, 0)} {cell}" for cell in CELLS)
        print(f"{level}: {listed}, {total * 1e9:.3f} nF")


if __name__ == "__main__":
    main()
