#!/usr/bin/env python3
"""Bench runs from random start states.

Builds the top's bench on the RTL in Verilator with every register, memory
and variable given a random start value (--x-initial unique and
+verilator+rand+reset+2), and runs each bench run from several seeds. A run
passes when its last BENCH line is BENCH PASS. The design must not depend on
any start value that reset does not set.

--selftest builds the same bench on a copy of the RTL whose scan and
curve-fit clock gates stay closed during reset, which leaves registers
behind them at their start values in simulation; some seed must then fail.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / 'tests'))
from kit_models import SRAM_MODELS  # noqa: E402
CELL_MODELS = [ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v']
PERIOD_NS = 8.333

# The gate enables of the fixed RTL, and the same enables without reset.
BAD_ENABLES = {
    'glm_hist_scan.sv': ('(busy | pending | request | ~rst_n)', '(busy | pending | request)'),
    'glm_curve_fit.sv': ('((phase != IDLE) | start | level_valid | ~rst_n)',
                         '((phase != IDLE) | start | level_valid)'),
}


def design():
    return json.loads((ROOT / 'designs' / 'glm_top.json').read_text())


def build(folder, rtl_files, bench_files, threads):
    folder.mkdir(parents=True, exist_ok=True)
    obj = folder / 'obj'
    if obj.exists():
        shutil.rmtree(obj)
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '--x-initial', 'unique',
               '--x-assign', 'unique', '--Mdir', str(obj), '--top-module', 'glm_tb', '-o', 'bench',
               '-j', str(threads), '-I' + str(ROOT / 'tb'), '-I' + str(ROOT / 'rtl')]
    command += [str(path) for path in CELL_MODELS + SRAM_MODELS + rtl_files + bench_files]
    log = folder / 'build.log'
    with open(log, 'w') as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not (obj / 'bench').exists():
        print(f'build failed, see {log}')
        sys.exit(1)
    return obj / 'bench'


def run_all(binary, runs, seeds, folder):
    failures = []
    for plusargs in runs:
        for seed in seeds:
            arguments = plusargs.split() + [f'+verilator+seed+{seed}', '+verilator+rand+reset+2',
                                            f'+period_ns={PERIOD_NS}']
            result = subprocess.run([str(binary)] + arguments, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, cwd=ROOT, timeout=120)
            verdicts = [line for line in result.stdout.splitlines() if line.startswith('BENCH ')]
            name = re.sub(r'[^A-Za-z0-9=_,]+', '_', plusargs.replace('+', ''))
            (folder / f'{name}.seed{seed}.log').write_text(result.stdout)
            passed = result.returncode == 0 and verdicts and verdicts[-1] == 'BENCH PASS' \
                and 'BENCH FAIL' not in verdicts
            if not passed:
                first = next((line for line in result.stdout.splitlines() if 'ERROR' in line),
                             verdicts[-1] if verdicts else f'exit {result.returncode}, no BENCH line')
                failures.append((plusargs, seed, first))
                print(f'FAIL {plusargs} seed {seed}: {first}', flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=str(ROOT / 'build' / 'random_start'))
    parser.add_argument('--workload-seeds', type=int, default=16)
    parser.add_argument('--run-seeds', type=int, default=3)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--selftest', action='store_true')
    args = parser.parse_args()

    info = design()
    bench = info['bench']
    rtl_files = [ROOT / name for name in info['files']]
    bench_files = [ROOT / name for name in bench['files']]
    runs = bench['plusargs']
    workload = [run for run in runs if 'workload' in run]
    others = [run for run in runs if run not in workload]
    started = time.time()

    folder = pathlib.Path(args.build) / ('selftest' if args.selftest else 'rtl')
    if args.selftest:
        copies = folder / 'rtl'
        copies.mkdir(parents=True, exist_ok=True)
        replaced = []
        for path in rtl_files:
            if path.name in BAD_ENABLES:
                good, bad = BAD_ENABLES[path.name]
                text = path.read_text()
                if good not in text:
                    print(f'selftest: the gate enable of {path.name} is not found')
                    sys.exit(1)
                copy = copies / path.name
                copy.write_text(text.replace(good, bad))
                replaced.append(copy)
            else:
                replaced.append(path)
        rtl_files = replaced

    binary = build(folder, rtl_files, bench_files, args.threads)
    failures = run_all(binary, workload, range(1, args.workload_seeds + 1), folder)
    failures += run_all(binary, others, range(1, args.run_seeds + 1), folder)
    total = len(workload) * args.workload_seeds + len(others) * args.run_seeds
    print(f'{total - len(failures)} of {total} runs from random starts passed in {time.time() - started:.0f} s')
    if args.selftest:
        print('selftest: ' + ('the broken RTL fails, as it must' if failures else 'the broken RTL passed'))
        sys.exit(0 if failures else 1)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
