#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import glm_model  # noqa: E402

SRAM_MODELS = [
    'RM_IHPSG13_2P_512x32_c2_bm_bist.v',
    'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
    'RM_IHPSG13_1P_256x32_c2_bm_bist.v',
    'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
]


def curve_points():
    text = (ROOT / 'rtl' / 'glm_pkg.sv').read_text()
    match = re.search(r'CURVE_POINTS\s*=\s*(\d+)', text)
    return int(match.group(1)) if match else 32


def sources():
    package = ROOT / 'rtl' / 'glm_pkg.sv'
    rtl = sorted(p for p in (ROOT / 'rtl').glob('*.sv') if p != package)
    sram = pathlib.Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'verilog'
    files = [package] + rtl + [ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v']
    files += [sram / name for name in SRAM_MODELS]
    files.append(ROOT / 'tests' / 'glm_case_tb.sv')
    return [str(f) for f in files]


def build(build_dir, jobs):
    command = [
        'verilator', '--binary', '--timing', '-j', str(jobs),
        '--top-module', 'glm_case_tb', '+define+FUNCTIONAL',
        '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-TIMESCALEMOD',
        '--Mdir', str(build_dir / 'obj'), '-o', 'glm_case_tb',
    ] + sources()
    log = build_dir / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build_dir)
    if result.returncode:
        print(log.read_text()[-4000:])
        print(f'build failed, see {log}')
    return result.returncode == 0


def simulate(build_dir, case):
    binary = build_dir / 'obj' / 'glm_case_tb'
    log = build_dir / f'{case.stem}.log'
    with open(log, 'w') as handle:
        result = subprocess.run([str(binary), f'+stimulus={case}'], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=build_dir, timeout=1200)
    lines = [l.strip() for l in log.read_text().splitlines()]
    return result.returncode, [l for l in lines if l.startswith(('beat ', 'error '))], log


def expect(case, points):
    model = glm_model.GlmModel(points)
    outputs, error = model.run(glm_model.read_stimulus(case))
    return glm_model.expected_lines(outputs, error), model.warnings


def perturb(lines):
    # Flip the low bit of lane 0 in the middle beat.
    beats = [i for i, l in enumerate(lines) if l.startswith('beat ')]
    index = beats[len(beats) // 2]
    word, cycle, data, tuser, tlast = lines[index].split()
    lines[index] = f'{word} {cycle} {int(data, 16) ^ 1:010x} {tuser} {tlast}'
    return lines


def describe(expected, got):
    if not expected.startswith('beat ') or not got.startswith('beat '):
        return f'expected "{expected}", got "{got}"'
    _, cycle_e, data_e, user_e, last_e = expected.split()
    _, cycle_g, data_g, user_g, last_g = got.split()
    parts = []
    if cycle_e != cycle_g:
        parts.append(f'cycle {cycle_g} for {cycle_e}')
    lanes_e = [(int(data_e, 16) >> (10 * i)) & 0x3FF for i in range(4)]
    lanes_g = [(int(data_g, 16) >> (10 * i)) & 0x3FF for i in range(4)]
    for lane in range(4):
        if lanes_e[lane] != lanes_g[lane]:
            parts.append(f'lane {lane} {lanes_g[lane]} for {lanes_e[lane]}')
    if (user_e, last_e) != (user_g, last_g):
        parts.append(f'tuser/tlast {user_g}/{last_g} for {user_e}/{last_e}')
    return f'beat {cycle_e}: ' + ', '.join(parts)


def compare(expected, got, limit=8):
    problems = []
    for index in range(max(len(expected), len(got))):
        e = expected[index] if index < len(expected) else '(nothing)'
        g = got[index] if index < len(got) else '(nothing)'
        if e != g:
            problems.append(describe(e, g))
            if len(problems) == limit:
                break
    if len(expected) != len(got):
        problems.append(f'{len(got)} lines for {len(expected)}')
    return problems


def main():
    parser = argparse.ArgumentParser(description='Compare the RTL with the reference model on every case.')
    parser.add_argument('cases', nargs='*', help='stimulus files, all of tests/cases by default')
    parser.add_argument('--build-dir', default=str(ROOT / 'build' / 'cases'))
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--no-build', action='store_true', help='reuse the harness already built')
    parser.add_argument('--selftest', action='store_true', help='perturb one expected pixel of every case')
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    cases = [pathlib.Path(c).resolve() for c in args.cases] or sorted((ROOT / 'tests' / 'cases').glob('*.hex'))
    if not args.no_build and not build(build_dir, args.jobs):
        print(f'0 passed, {len(cases)} failed')
        return 1

    points = curve_points()
    passed = 0
    failed = 0
    for case in cases:
        expected, warnings = expect(case, points)
        if args.selftest:
            expected = perturb(expected)
        returncode, got, log = simulate(build_dir, case)
        problems = [f'model: {w}' for w in warnings]
        if returncode:
            problems.append(f'simulation exited with {returncode}, see {log}')
        problems += compare(expected, got)
        if problems:
            failed += 1
            print(f'FAIL {case.stem}')
            for p in problems:
                print(f'  {p}')
        else:
            passed += 1
            print(f'PASS {case.stem} ({len(expected) - 1} beats)')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
