#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import netlist  # noqa: E402

PDK_ROOT = pathlib.Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
FLOW_HOME = pathlib.Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
CELL_LIBERTY = FLOW_HOME / 'platforms' / 'ihp-sg13g2' / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib'
SRAM_MODELS = [
    'RM_IHPSG13_2P_512x32_c2_bm_bist.v',
    'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
    'RM_IHPSG13_1P_256x32_c2_bm_bist.v',
    'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
]
SCAN_PORTS = ('clk', 'rst_n', 'scan_en', 'test_mode', 'scan_in', 'scan_out')


def log(text):
    print(text, flush=True)


# CELL MODELS
# Cells come from the Liberty functions, because the kit's own models do not build in Verilator.
# Liberty leaves out the clock gates, whose model is the testbench one.
def cell_models(build):
    target = build / 'cells' / 'sg13g2_cells.v'
    if target.exists() and target.stat().st_mtime > CELL_LIBERTY.stat().st_mtime:
        return [target, ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v']
    target.parent.mkdir(parents=True, exist_ok=True)
    script = f'read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {target}'
    subprocess.run(['yosys', '-q', '-p', script], check=True, env=dict(os.environ, TMPDIR='/tmp'))
    text = target.read_text()
    if 'module sg13g2_slgcp_1' in text:
        raise SystemExit('the Liberty cells now model sg13g2_slgcp_1; drop the testbench model')
    return [target, ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v']


# WRAPPER
def write_wrapper(module, chains, path):
    lines = [
        'module scan_dut (',
        '  input  logic clk,',
        '  input  logic rst_n,',
        '  input  logic scan_en,',
        '  input  logic test_mode,',
        f'  input  logic [{chains - 1}:0] scan_in,',
        f'  output logic [{chains - 1}:0] scan_out',
        ');',
        '',
        f'  {module.name} dut (',
    ]
    connections = []
    for port in module.ports:
        if port in SCAN_PORTS:
            connections.append(f'    .{port} ({port})')
        elif module.directions.get(port) == 'input':
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f'    .{port} ()')
    lines.append(',\n'.join(connections))
    lines += ['  );', '', 'endmodule', '']
    path.write_text('\n'.join(lines))


# TRACE
def trace(netlists, top, chains):
    modules = netlist.read(netlists)
    if top not in modules:
        raise SystemExit(f'{top} is not in {", ".join(map(str, netlists))}')
    tracer = netlist.Tracer(modules)
    found = tracer.chains(top)
    results = []
    problems = 0
    for chain in range(chains):
        entry = found.get(('scan_in', chain))
        if entry is None:
            log(f'trace: chain {chain}: no port scan_in[{chain}]')
            results.append(None)
            problems += 1
            continue
        if entry['error']:
            log(f'trace: chain {chain}: {entry["error"]}')
            problems += 1
        elif entry['end'] != ('scan_out', chain):
            log(f'trace: chain {chain}: ends at {netlist.bit_name(entry["end"])}')
            problems += 1
        else:
            log(f'trace: chain {chain}: {entry["length"]} flops, inversion {entry["invert"]}')
        results.append(entry)
    for name, flops in tracer.outside.items():
        if flops:
            log(f'trace: {name}: {len(flops)} scan flops outside every chain, first {flops[0]}')
            problems += 1
    return modules, results, problems


# SIMULATION
def scan_flops(modules, name):
    count = 0
    for master, instance, pins in modules[name].instances:
        if netlist.SCAN_FLOP.match(master):
            count += 1
        elif master in modules:
            count += scan_flops(modules, master)
    return count


def simulate(netlists, top, chains, build, threads, expect, label):
    build.mkdir(parents=True, exist_ok=True)
    modules, traced, problems = trace(netlists, top, chains)
    write_wrapper(modules[top], chains, build / 'scan_dut.sv')

    lengths = []
    for chain, entry in enumerate(traced):
        if expect:
            lengths.append(expect[chain])
        elif entry and not entry['error']:
            lengths.append(entry['length'])
        else:
            lengths.append(-1)
    # Flushes run for every scan flop in the design, so that a chain longer than planned still empties.
    max_length = scan_flops(modules, top) + 16

    sram = PDK_ROOT / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'verilog'
    sources = cell_models(build.parent) + [sram / name for name in SRAM_MODELS]
    sources += [pathlib.Path(path) for path in netlists] + [build / 'scan_dut.sv', HERE / 'scan_shift_tb.sv']
    command = [
        'verilator', '--binary', '--timing', '-j', str(threads), '--build-jobs', str(threads),
        '--top-module', 'scan_shift_tb', f'-GCHAINS={chains}', '+define+FUNCTIONAL',
        '--x-initial', 'unique', '--x-assign', 'unique', '-O1',
        '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-MULTIDRIVEN',
        '--timescale', '1ns/1ps', '-CFLAGS', '-O1',
        '--Mdir', str(build / 'obj'), '-o', 'scan_shift_tb',
    ] + [str(source) for source in sources]
    (build / 'build.cmd').write_text(' '.join(command) + '\n')
    started = time.time()
    with open(build / 'build.log', 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    if result.returncode:
        log((build / 'build.log').read_text()[-3000:])
        raise SystemExit(f'{label}: build failed, see {build / "build.log"}')
    built = time.time() - started

    plusargs = [f'+max_length={max_length}', '+verilator+rand+reset+2', '+verilator+seed+7']
    for chain, length in enumerate(lengths):
        if length >= 0:
            plusargs.append(f'+length{chain}={length}')
    for chain, entry in enumerate(traced):
        if entry and not entry['error'] and not expect:
            plusargs.append(f'+invert{chain}={entry["invert"]}')
    started = time.time()
    with open(build / 'run.log', 'w') as handle:
        run = subprocess.run([str(build / 'obj' / 'scan_shift_tb')] + plusargs, stdout=handle,
                             stderr=subprocess.STDOUT, cwd=build, timeout=3600)
    ran = time.time() - started
    lines = (build / 'run.log').read_text().splitlines()
    for line in lines:
        if line.startswith(('chain ', 'BENCH')):
            log(f'{label}: {line}')
    passed = run.returncode == 0 and 'BENCH PASS' in lines and not any('BENCH FAIL' in line for line in lines)
    log(f'{label}: build {built:.0f} s, run {ran:.1f} s, trace problems {problems}, '
        f'simulation {"PASS" if passed else "FAIL"}')
    return passed, problems, traced


# SELF-TEST
# Damaged copies of the netlist must fail the simulation, not only the trace.
def replace_pin(text, instance, pin, value):
    if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', instance):
        name = re.escape(instance) + r'\s*\('
    else:
        name = re.escape('\\' + instance + ' ') + r'\s*\('
    start = re.search(r'sg13g2_sdfrbpq?_\d+\s+' + name, text).start()
    end = text.index(';', start)
    block = text[start:end]
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', block)
    old = match.group(1)
    block = block[:match.start(1)] + value + block[match.end(1):]
    return text[:start] + block + text[end:], old


def selftest(netlists, top, chains, build, threads, expect):
    passed, problems, traced = simulate(netlists, top, chains, build / 'clean', threads, expect, 'clean')
    if not passed or problems:
        log('selftest: the clean netlist fails, so the damaged ones prove nothing')
        return False
    usable = [(index, entry) for index, entry in enumerate(traced)
              if entry and len(entry['flops']) > 8 and '/' not in entry['flops'][len(entry['flops']) // 2]]
    if len(usable) < 2:
        log('selftest: needs two chains with flops of the top module itself')
        return False
    first_index, first = usable[0]
    second_index, second = usable[1]
    text = pathlib.Path(netlists[0]).read_text()
    outcome = True

    # Cut chain: one flop's scan input tied low.
    victim = first['flops'][len(first['flops']) // 2]
    cut_text, old = replace_pin(text, victim, 'SCD', "1'b0")
    cut = build / 'cut' / 'netlist.v'
    cut.parent.mkdir(parents=True, exist_ok=True)
    cut.write_text(cut_text)
    log(f'selftest: cut chain {first_index} at {victim} (scan input was {old.strip()})')
    cut_passed, _, _ = simulate([cut] + netlists[1:], top, chains, build / 'cut', threads,
                                expect or [entry['length'] for entry in traced], 'cut')
    outcome &= not cut_passed

    # Crossed chains: two flops of different chains exchange their scan inputs.
    left = first['flops'][len(first['flops']) // 3]
    right = second['flops'][2 * len(second['flops']) // 3]
    cross_text, left_old = replace_pin(text, left, 'SCD', '__SCAN_SWAP__')
    cross_text, right_old = replace_pin(cross_text, right, 'SCD', left_old)
    cross_text = cross_text.replace('__SCAN_SWAP__', right_old, 1)
    cross = build / 'cross' / 'netlist.v'
    cross.parent.mkdir(parents=True, exist_ok=True)
    cross.write_text(cross_text)
    log(f'selftest: crossed chains {first_index} and {second_index} at {left} and {right}')
    cross_passed, _, _ = simulate([cross] + netlists[1:], top, chains, build / 'cross', threads,
                                  expect or [entry['length'] for entry in traced], 'cross')
    outcome &= not cross_passed

    log(f'selftest: clean passes, cut {"fails" if not cut_passed else "PASSES"}, '
        f'cross {"fails" if not cross_passed else "PASSES"}')
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('top', help='top module of the netlist')
    parser.add_argument('chains', type=int, help='number of scan chains')
    parser.add_argument('netlists', nargs='+', help='netlist of the top, then those of its hardened blocks')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'scan'), help='scratch folder')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--expect', help='comma-separated chain lengths that the layout reported')
    parser.add_argument('--selftest', action='store_true', help='also run damaged copies, which must fail')
    options = parser.parse_args()
    options.netlists = [str(pathlib.Path(path).resolve()) for path in options.netlists]

    expect = [int(value) for value in options.expect.split(',')] if options.expect else None
    if expect and len(expect) != options.chains:
        raise SystemExit(f'--expect gives {len(expect)} lengths for {options.chains} chains')
    build = pathlib.Path(options.build) / options.top
    if options.selftest:
        ok = selftest(options.netlists, options.top, options.chains, build / 'selftest', options.threads, expect)
        log(f'{"1 passed, 0 failed" if ok else "0 passed, 1 failed"}')
        return 0 if ok else 1
    passed, problems, _ = simulate(options.netlists, options.top, options.chains, build / 'shift',
                                   options.threads, expect, options.top)
    ok = passed and problems == 0
    log(f'{"1 passed, 0 failed" if ok else "0 passed, 1 failed"}')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
