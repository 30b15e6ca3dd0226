#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

DUALS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.start(1)))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="RTL name of the register bit, e.g. u_apply.cor_pixel[4]")
    parser.add_argument("--depth", type=int, default=3, help="least number of gates between the swap and the register")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    driver = {}
    for index, (cell, _, pins, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    # REGISTER
    prefix = "\\" + args.register + "$"
    flops = [i for i, (cell, name, pins, _) in enumerate(instances) if name.startswith(prefix) and "D" in pins]
    if len(flops) != 1:
        sys.exit(f"FAIL {len(flops)} flip-flops named {args.register} in {args.netlist}")

    # FAN-IN, NEAREST GATES FIRST
    queue = deque([(instances[flops[0]][2]["D"], 1)])
    seen = set()
    chosen = None
    while queue and chosen is None:
        net, depth = queue.popleft()
        index = driver.get(net)
        if index is None or index in seen:
            continue
        seen.add(index)
        cell, name, pins, _ = instances[index]
        if "CLK" in pins or cell.startswith("sg13g2_tie"):
            continue
        if depth >= args.depth and cell in DUALS:
            chosen = index
            break
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((source, depth + 1))
    if chosen is None:
        sys.exit(f"FAIL no gate to swap within the fan-in of {args.register}")

    # SWAP
    cell, name, _, start = instances[chosen]
    text = text[:start] + DUALS[cell] + text[start + len(cell):]
    open(args.output, "w").write(text)
    print(f"swapped {name} from {cell} to {DUALS[cell]} in the fan-in of {args.register}")


if __name__ == "__main__":
    main()
