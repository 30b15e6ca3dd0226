#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FIGURE = re.compile(r":\s+(\w+)\s+Density % =\s+([0-9.]+)%\s+\[(.*)\]")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--owned-above", nargs="*", default=[],
                        help="rules whose layer the level above draws, reported but not failed")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    subprocess.run(["rm", "-rf", arguments.out])
    os.makedirs(arguments.out)
    command = [sys.executable, deck, f"--path={arguments.gds}", f"--topcell={arguments.top}", "--density_only",
               f"--density_thr={arguments.threads}", f"--run_dir={arguments.out}"]
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    # GLOBAL DENSITY
    figures = {}
    for path in glob.glob(os.path.join(arguments.out, "*_density.log")):
        with open(path) as stream:
            for line in stream:
                match = FIGURE.search(line)
                if match:
                    figures[match.group(1)] = (float(match.group(2)), match.group(3))
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        print(f"no density figure for {', '.join(missing)} in {arguments.out}")
        print("FAIL density")
        sys.exit(1)
    for layer in LAYERS:
        value, limits = figures[layer]
        print(f"{layer:10s} {value:6.2f}%  [{limits}]")

    # MARKERS
    reports = glob.glob(os.path.join(arguments.out, "*_density.lyrdb"))
    if len(reports) != 1:
        print(f"expected one marker database in {arguments.out}, found {len(reports)}")
        print("FAIL density")
        sys.exit(1)
    markers = collections.Counter()
    for item in tree.parse(reports[0]).getroot().iter("item"):
        markers[item.findtext("category").strip("'")] += 1
    failed = False
    for rule, count in sorted(markers.items()):
        owner = "the level above" if rule in arguments.owned_above else "this level"
        print(f"rule {rule}: {count} markers, {owner}")
        if rule not in arguments.owned_above:
            failed = True
    if not markers:
        print("no density marker")
    if failed:
        print("FAIL density")
        sys.exit(1)
    print("PASS density")


if __name__ == "__main__":
    main()
