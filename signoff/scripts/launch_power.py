#!/usr/bin/env python3
import argparse
import csv
import re
import sys

NAME = "launch_power"


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# GENERATOR'S COUNT
# The busiest pattern is the one with the most flops switching at the launch, then the most nets off the clock
# network, then the earliest, as the generator's report names it. Flops and their clock pins draw about three
# quarters of the top's launch-cycle power, and a pattern with fewer switching nets but more switching flops drew
# more current.
def counts(path):
    rows = []
    for number, line in enumerate(read(path).splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields):
            raise InputError(f"{path}:{number}: not 'pattern flop-toggles flop-unknown net-toggles net-unknown'")
        rows.append(tuple(int(field) for field in fields))
    if not rows:
        raise InputError(f"{path}: no patterns")
    return rows


def busiest(path):
    rows = counts(path)
    return max(rows, key=lambda row: (row[1], row[3], -row[0])), len(rows)


def pattern_command(args):
    (index, flops, flops_unknown, nets, nets_unknown), count = busiest(args.counts)
    if args.index:
        print(index)
        return True
    print(f"launch pattern {index} of {count}: {flops} flops and {nets} nets switch ({flops_unknown} and "
          f"{nets_unknown} unknown), by the generator's count")
    return True


# WINDOW
def window(path):
    """Length of the dumped window in ns."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    text = read(path)
    if path.endswith(".saif"):
        duration = re.search(r"\(DURATION\s+([0-9.eE+]+)\s*\)", text)
        scale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\s*\)", text)
        if not duration or not scale or scale.group(2) not in units:
            raise InputError(f"{path}: no DURATION or TIMESCALE")
        return float(duration.group(1)) * float(scale.group(1)) * units[scale.group(2)]
    if path.endswith(".vcd"):
        scale = re.search(r"\$timescale\s+([0-9.]+)\s*([a-z]+)\s+\$end", text)
        if not scale or scale.group(2) not in units:
            raise InputError(f"{path}: no $timescale")
        times = [int(value) for value in re.findall(r"^#(\d+)", text, re.M)]
        if len(times) < 2:
            raise InputError(f"{path}: fewer than two time stamps")
        return (max(times) - min(times)) * float(scale.group(1)) * units[scale.group(2)]
    raise InputError(f"{path}: neither .saif nor .vcd")


def window_command(args):
    length = window(args.activity)
    print(f"window {length:.4f} ns in {args.activity}, clock period {args.period:g} ns")
    if abs(length - args.period) > args.tolerance * args.period:
        print(f"  the window is not one clock period (tolerance {100 * args.tolerance:g}%)")
        return False
    return True


# DUMP FOR THE TIMER
# The timer's VCD reader stops on a real value and on a vector of 64 bits or more, which the bench and the memory
# models hold. Only the design's scope is kept, with the scopes above it and none of their signals, and within
# it reals and vectors of 64 bits or more are left out. None of them is a pin of a cell.
def vcd_scope_command(args):
    path = args.scope.split("/")
    stack = []
    kept = set()
    wide = 0
    try:
        source = open(args.activity)
    except OSError as error:
        raise InputError(f"cannot read {args.activity}: {error.strerror}")
    with source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                target.write(line)
                break
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                if stack[:len(path)] == path or path[:len(stack)] == stack:
                    target.write(line)
            elif words[:1] == ["$upscope"]:
                if stack[:len(path)] == path or path[:len(stack)] == stack:
                    target.write(line)
                stack.pop()
            elif words[:1] == ["$var"]:
                if stack[:len(path)] == path:
                    if words[1] == "real" or int(words[2]) >= 64:
                        wide += 1
                        continue
                    kept.add(words[3])
                    target.write(line)
            else:
                target.write(line)
        else:
            raise InputError(f"{args.activity}: no $enddefinitions")
        if not kept:
            raise InputError(f"{args.activity}: no signals under scope {args.scope}")
        for line in source:
            head = line[:1]
            if head in "01xzXZ" and line[1:].strip():
                code = line[1:].strip()
            elif head in "bBrR":
                code = line.split()[-1]
            else:
                target.write(line)
                continue
            if code in kept:
                target.write(line)
    print(f"{len(kept)} signals under {args.scope}" + (f", {wide} reals and vectors of 64 bits or more left out" if wide else ""))
    return True


# POWER
def total_power(path):
    text = read(path)
    if "PASS test_power" not in text:
        raise InputError(f"{path}: the power run did not pass")
    match = re.search(r"^total power ([0-9.]+) mW$", text, re.M)
    if not match:
        raise InputError(f"{path}: no total power")
    return float(match.group(1))


def switching(path):
    match = re.search(r"^register outputs switching: (\d+) of (\d+)$", read(path), re.M)
    if not match:
        raise InputError(f"{path}: no count of switching register outputs")
    return int(match.group(1))


def annotation(path):
    match = re.search(r"^activity on (\d+) of (\d+) pins$", read(path), re.M)
    return f"{match.group(1)} of {match.group(2)} pins" if match else "activity by script"


def table_power(path, blocks):
    """Total of the instances in a power table, the blocks left out."""
    lines = read(path).splitlines()
    if not lines or not lines[0].endswith("total_w"):
        raise InputError(f"{path}: header does not end in total_w")
    total = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power = float(fields[-1])
        except ValueError:
            raise InputError(f"{path}:{number}: no power")
        if fields[0] not in blocks:
            total += power
    return total * 1e3


def blocks_command(args):
    if len(args.logs) != len(args.lanes):
        raise InputError("one log for every lane")
    lanes = [(name, total_power(log)) for name, log in zip(args.lanes, args.logs)]
    worst = max(lanes, key=lambda lane: lane[1])
    with open(args.out, "w") as stream:
        stream.write(" ".join(f"{name} {power / 1e3:.9g}" for name, power in lanes) + "\n")
    print(worst[0])
    return True


# SUMMARY
def ir_results(path):
    text = read(path)
    drops = {}
    for net, millivolts, share, margin in re.findall(
            r"^  (\w+): top \+ lane = ([0-9.]+) mV \(([0-9.]+)%\) at [0-9.]+ x, margin (-?[0-9.]+) mV$", text, re.M):
        drops[net] = (float(millivolts), float(share), float(margin))
    loads = [(float(use), level, net, layer) for level, net, layer, use in re.findall(
        r"^  (top|lane) (\w+) (\w+): \S+ mA on \S+ \w+, ([0-9.]+)% of allowed at", text, re.M)]
    if not {"VDD", "VSS"} <= set(drops) or not loads:
        raise InputError(f"{path}: no summed drop of VDD and VSS or no current density")
    verdict = re.search(r"^(PASS|FAIL) ir_em$", text, re.M)
    if not verdict:
        raise InputError(f"{path}: no verdict")
    over = re.findall(r"^  over: (.*)$", text, re.M)
    return drops, max(loads), verdict.group(1) == "PASS", over


def summary_command(args):
    blocks = args.lanes
    if len(args.lane_logs) != len(args.lanes):
        raise InputError("one launch log for every lane")
    launch_lanes = [(name, total_power(log)) for name, log in zip(args.lanes, args.lane_logs)]
    launch_top = table_power(args.top_table, blocks)
    total_power(args.top_log)
    workload_top = total_power(args.workload_top_log)
    workload_lane = total_power(args.workload_lane_log)
    worst = max(launch_lanes, key=lambda lane: lane[1])
    lane_sum = sum(power for _, power in launch_lanes)

    print(f"Launch cycle of pattern {args.pattern}, {args.activity}")
    print(f"  {'level':<22}{'launch (mW)':>13}{'workload (mW)':>15}{'ratio':>8}")
    print(f"  {'top, own cells':<22}{launch_top:>13.3f}{workload_top:>15.3f}{launch_top / workload_top:>8.2f}")
    for name, power in launch_lanes:
        print(f"  {'lane ' + name:<22}{power:>13.3f}{workload_lane:>15.3f}{power / workload_lane:>8.2f}")
    print(f"  {'worst lane (' + worst[0] + ')':<22}{worst[1]:>13.3f}{workload_lane:>15.3f}{worst[1] / workload_lane:>8.2f}")
    print(f"  {'sum of lanes':<22}{lane_sum:>13.3f}{4 * workload_lane:>15.3f}{lane_sum / (4 * workload_lane):>8.2f}")
    block = launch_top + lane_sum
    print(f"  {'block':<22}{block:>13.3f}{workload_top + 4 * workload_lane:>15.3f}"
          f"{block / (workload_top + 4 * workload_lane):>8.2f}")
    print(f"  activity: top {annotation(args.top_log)}, "
          + ", ".join(f"{name} {annotation(log)}" for name, log in zip(args.lanes, args.lane_logs)))

    failed = False
    if args.counts:
        rows = {row[0]: row for row in counts(args.counts)}
        if not args.pattern.isdigit() or int(args.pattern) not in rows:
            raise InputError(f"pattern {args.pattern} is not in {args.counts}")
        _, flops, unknown, _, _ = rows[int(args.pattern)]
        dumped = switching(args.top_log) + sum(switching(log) for log in args.lane_logs)
        agree = flops <= dumped <= flops + unknown
        failed |= not agree
        print(f"  flops switching at the launch: {dumped} in the dump, {flops} by the generator's count with "
              f"{unknown} unknown  {'PASS' if agree else 'FAIL'}")

    drops, (use, level, net, layer), passed, over = ir_results(args.ir_em)
    limit = args.drop_pct / 100 * args.supply * 1e3
    print(f"IR drop at {args.scale:g} x the launch cycle, top plus lane ({worst[0]} at the lane), limit {limit:.1f} mV")
    failed |= not passed
    for name in sorted(drops):
        millivolts, share, margin = drops[name]
        verdict = "PASS" if margin >= 0 else "FAIL"
        failed |= margin < 0
        print(f"  {name}: {millivolts:.2f} mV, {share:.2f}% of {args.supply:g} V, margin {margin:.2f} mV, "
              f"limit reached at {limit / millivolts:.2f} x this power  {verdict}")
    verdict = "PASS" if use <= 100 else "FAIL"
    failed |= use > 100
    print(f"Current density at {args.scale:g} x the launch cycle: worst {use:.1f}% of the allowed "
          f"({level} {net} {layer}), limit reached at {100 / use:.2f} x this power  {verdict}")
    for line in over:
        print(f"  over: {line}")
    return not failed


# SOLVER SETUP
# The workload solved by launch_ir.tcl must give sign-off's own results, or the sources or the layers differ.
def worst_results(folder, net, supply):
    voltages = []
    with open(f"{folder}/{net}.voltage.csv", newline="") as stream:
        for row in list(csv.reader(stream))[1:]:
            voltages.append(float(row[5]))
    if not voltages:
        raise InputError(f"{folder}/{net}.voltage.csv: no nodes")
    power = sorted(voltages)[len(voltages) // 2] > supply / 2
    drop = max((supply - value) if power else value for value in voltages)
    with open(f"{folder}/{net}.current.csv", newline="") as stream:
        current = max(abs(float(row[6])) for row in list(csv.reader(stream))[1:])
    return drop * 1e3, current * 1e3


def compare_command(args):
    passed = True
    print(f"Workload solved here against sign-off's results, tolerance {100 * args.tolerance:g}%")
    for level, own, signoff in (("top", args.own_top, args.signoff_top), ("lane", args.own_lane, args.signoff_lane)):
        for net in ("VDD", "VSS"):
            try:
                mine = worst_results(own, net, args.supply)
                theirs = worst_results(signoff, net, args.supply)
            except (OSError, ValueError, IndexError) as error:
                raise InputError(f"{level} {net}: {error}")
            close = all(abs(a - b) <= args.tolerance * b for a, b in zip(mine, theirs))
            passed &= close
            print(f"  {level} {net}: worst drop {mine[0]:.3f} mV against {theirs[0]:.3f} mV, largest current "
                  f"{mine[1]:.3f} mA against {theirs[1]:.3f} mA  {'PASS' if close else 'FAIL'}")
    return passed


def breaking_command(args):
    text = read(args.ir_em)
    header = re.search(r"^IR drop at ([0-9.]+) x .*= ([0-9.]+) mV per rail$", text, re.M)
    drops, _, _, _ = ir_results(args.ir_em)
    if not header:
        raise InputError(f"{args.ir_em}: no scale and limit")
    scale, limit = float(header.group(1)), float(header.group(2))
    print(f"{scale * limit / max(millivolts for millivolts, _, _ in drops.values()) * args.over:.4f}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Launch-cycle power of the at-speed test against the workload's limits.")
    commands = parser.add_subparsers(dest="command", required=True)

    pattern = commands.add_parser("pattern", help="busiest launch pattern by the generator's count")
    pattern.add_argument("counts")
    pattern.add_argument("--index", action="store_true", help="print the pattern's index alone")

    span = commands.add_parser("window", help="the dump must cover one clock period")
    span.add_argument("activity")
    span.add_argument("--period", type=float, required=True, help="ns")
    span.add_argument("--tolerance", type=float, default=0.01)

    scope = commands.add_parser("vcd-scope", help="a copy of a VCD dump with the design's scope alone")
    scope.add_argument("activity")
    scope.add_argument("--scope", required=True, help="scope path with / between the levels")
    scope.add_argument("--out", required=True)

    blocks = commands.add_parser("blocks", help="each lane's launch power as block power for the top's solver")
    blocks.add_argument("--lanes", nargs="+", required=True)
    blocks.add_argument("--logs", nargs="+", required=True)
    blocks.add_argument("--out", required=True)

    summary = commands.add_parser("summary", help="power beside the workload's, drop and current density")
    summary.add_argument("--pattern", required=True)
    summary.add_argument("--counts", help="the generator's count, to compare the flops that switch")
    summary.add_argument("--activity", required=True)
    summary.add_argument("--lanes", nargs="+", required=True)
    summary.add_argument("--lane-logs", nargs="+", required=True)
    summary.add_argument("--top-log", required=True)
    summary.add_argument("--top-table", required=True)
    summary.add_argument("--workload-top-log", required=True)
    summary.add_argument("--workload-lane-log", required=True)
    summary.add_argument("--ir-em", required=True)
    summary.add_argument("--scale", type=float, default=1.25)
    summary.add_argument("--supply", type=float, default=1.2)
    summary.add_argument("--drop-pct", type=float, default=2.0)

    compare = commands.add_parser("compare", help="the workload solved here against sign-off's IR results")
    for name in ("--own-top", "--own-lane", "--signoff-top", "--signoff-lane"):
        compare.add_argument(name, required=True)
    compare.add_argument("--supply", type=float, default=1.2)
    compare.add_argument("--tolerance", type=float, default=0.02)

    breaking = commands.add_parser("breaking-scale", help="scale that takes the summed drop past its limit")
    breaking.add_argument("ir_em")
    breaking.add_argument("--over", type=float, default=1.05, help="drop over the limit at that scale")

    args = parser.parse_args()
    command = {"pattern": pattern_command, "window": window_command, "blocks": blocks_command,
               "summary": summary_command, "compare": compare_command, "vcd-scope": vcd_scope_command, "breaking-scale": breaking_command}[args.command]
    quiet = args.command in ("blocks", "breaking-scale") or getattr(args, "index", False)
    try:
        passed = command(args)
    except InputError as error:
        print(f"error: {error}")
        passed = False
    if not quiet or not passed:
        print(f"{'PASS' if passed else 'FAIL'} {NAME} {args.command}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
