#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys


def choose(candidates_path, first_patterns, least_pattern):
    """The detected fault with the latest first pattern inside the first block, and an AU fault behind a memory."""
    detected = []
    behind_memory = []
    for line in open(candidates_path):
        if line.startswith('#'):
            continue
        fields = line.split()
        if fields[0] == 'DT' and '/' not in fields[1].rsplit('/', 1)[0]:
            pattern = int(fields[3])
            if least_pattern <= pattern < first_patterns:
                detected.append((-pattern, fields[1], fields[2]))
        elif fields[0] == 'AU' and fields[3] == 'memory-inputs':
            behind_memory.append((fields[1], fields[2]))
    if not detected or not behind_memory:
        raise SystemExit(f'{candidates_path}: no fault to plant ({len(detected)} detected, {len(behind_memory)} AU)')
    pattern, pin, polarity = sorted(detected)[0]
    return (pin, polarity, -pattern), sorted(behind_memory)[0]


def choose_transitions(candidates_path, first_patterns, least_pattern, any_level):
    """A slow-to-rise fault in a lane and a slow-to-fall fault at the top, each the latest first detected in the block."""
    wanted = {'STR': [], 'STF': []}
    for line in open(candidates_path):
        if line.startswith('#'):
            continue
        fields = line.split()
        if fields[0] != 'DT' or fields[2] not in wanted:
            continue
        in_lane = '/' in fields[1].rsplit('/', 1)[0]
        if not any_level and in_lane != (fields[2] == 'STR'):
            continue
        pattern = int(fields[3])
        if least_pattern <= pattern < first_patterns:
            wanted[fields[2]].append((-pattern, fields[1]))
    if not wanted['STR'] or not wanted['STF']:
        raise SystemExit(f'{candidates_path}: no transition fault to plant '
                         f'({len(wanted["STR"])} slow to rise, {len(wanted["STF"])} slow to fall)')
    return [(sorted(entries)[0][1], kind, -sorted(entries)[0][0]) for kind, entries in wanted.items()]


def main():
    parser = argparse.ArgumentParser(description='Gate-level runs with one planted stuck-at fault each.')
    parser.add_argument('--candidates', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--threads', type=int, default=8)
    parser.add_argument('--select', default='first:64,random:64:1')
    parser.add_argument('--least-pattern', type=int, default=8,
                        help='first pattern of the detected fault at least this, which keeps scan-path faults out')
    parser.add_argument('--model', choices=('stuck-at', 'transition'), default='stuck-at')
    parser.add_argument('--any-level', action='store_true',
                        help='transition faults from any level, for a circuit without lanes')
    parser.add_argument('apply', nargs=argparse.REMAINDER, help='-- and the gate-level command')
    args = parser.parse_args()
    command = args.apply[1:] if args.apply[:1] == ['--'] else args.apply
    first_patterns = int(args.select.split(',')[0].split(':')[1])
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    threads = str(max(1, args.threads // 2))
    if args.model == 'transition':
        runs = {}
        for pin, kind, pattern in choose_transitions(args.candidates, first_patterns, args.least_pattern, args.any_level):
            name = 'slow_to_rise' if kind == 'STR' else 'slow_to_fall'
            runs[name] = ([f'--fault={pin} {kind}', f'--expect=fail-at:{pattern}', f'--select=first:{pattern + 1}'],
                          f'{pin} {kind}, first detected by pattern {pattern}, must fail there and not before')
        sys.exit(launch(runs, command, build, threads))
    (pin, polarity, pattern), (memory_pin, memory_polarity) = choose(args.candidates, first_patterns, args.least_pattern)
    runs = {
        'detected': ([f'--fault={pin} {polarity}', f'--expect=fail-at:{pattern}', f'--select=first:{pattern + 1}'],
                     f'{pin} {polarity}, first detected by pattern {pattern}, must fail there and not before'),
        'memory': ([f'--fault={memory_pin} {memory_polarity}', '--expect=pass', f'--select={args.select}'],
                   f'{memory_pin} {memory_polarity}, AU behind a memory input, must pass every pattern'),
    }
    sys.exit(launch(runs, command, build, threads))


def launch(runs, command, build, threads):
    processes = {}
    for name, (options, text) in runs.items():
        print(f'planted {name}: {text}', flush=True)
        log = open(build / f'{name}.log', 'w')
        processes[name] = subprocess.Popen(command + options + ['--build', str(build / name), '--threads', threads],
                                           stdout=log, stderr=subprocess.STDOUT)
    failed = 0
    for name, process in processes.items():
        status = process.wait()
        summary = [line.strip() for line in open(build / f'{name}.log') if line.startswith('patterns applied')]
        print(f'planted {name}: {"PASS" if status == 0 else "FAIL"}, {summary[-1] if summary else "no summary"}')
        failed += status != 0
    return 1 if failed else 0


if __name__ == '__main__':
    main()
