#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SIMULATE = ROOT / 'tools' / 'four_state_sim.sh'
sys.path.insert(0, str(ROOT / 'tests'))
from kit_models import CELL_DIR, SRAM_MODELS  # noqa: E402
LANE_RTL = ['glm_pkg', 'glm_clock_gate', 'glm_hist_ram', 'glm_lut_ram', 'glm_hist_fill', 'glm_hist_scan',
            'glm_curve_fit', 'glm_lut_bank', 'glm_apply', 'glm_mbist', 'glm_lane']
TOP_RTL = LANE_RTL + ['glm_reset_sync', 'glm_config', 'glm_stream_in', 'glm_curve_collect', 'glm_lut_expand',
                      'glm_stream_out', 'glm_top']


def rtl(names, replaced=None):
    replaced = replaced or {}
    return [replaced.get(name, ROOT / 'rtl' / f'{name}.sv') for name in names]


def bench(dut):
    return [HERE / dut, HERE / 'reset_x_tb.sv']


def run(label, build, files):
    log = build / f'{label}.log'
    started = time.time()
    result = subprocess.run([str(SIMULATE), str(log), 'reset_x_tb'] + [str(path) for path in files],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(f'{label}: {line}', flush=True)
    print(f'{label}: {"PASS" if result.returncode == 0 else "FAIL"} in {time.time() - started:.1f} s', flush=True)
    return result.returncode == 0, log.read_text() if log.exists() else ''


# CASES
def top_rtl(build):
    return run('top_rtl', build, rtl(TOP_RTL) + [ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v'] + SRAM_MODELS
               + bench('reset_top_dut.sv'))


def lane_rtl(build):
    return run('lane_rtl', build, rtl(LANE_RTL) + [ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v'] + SRAM_MODELS
               + bench('reset_lane_dut.sv'))


CELL_MODELS = [CELL_DIR / 'sg13g2_udp.v', CELL_DIR / 'sg13g2_stdcell.v']


def lane_netlist(build, netlist, label='lane_netlist'):
    return run(label, build, CELL_MODELS + SRAM_MODELS + [netlist] + bench('reset_lane_dut.sv'))


def top_netlist(build, netlist, lane):
    return run('top_netlist', build, CELL_MODELS + SRAM_MODELS + [lane, netlist] + bench('reset_top_dut.sv'))


# SELF-TEST
# Each damaged copy loses the reset of one control register, and the run must name that output.
def selftest(build, netlist):
    scratch = build / 'selftest'
    scratch.mkdir(parents=True, exist_ok=True)
    outcome = True

    source = (ROOT / 'rtl' / 'glm_stream_out.sv').read_text()
    damaged = source.replace("      stat_error <= '0;\n", '', 1)
    if damaged == source:
        raise SystemExit('selftest: the reset of stat_error was not found in glm_stream_out.sv')
    copy = scratch / 'glm_stream_out.sv'
    copy.write_text(damaged)
    files = rtl(TOP_RTL, {'glm_stream_out': copy}) + [ROOT / 'tb' / 'cells' / 'sg13g2_slgcp_1.v']
    passed, text = run('top_rtl_without_error_reset', scratch, files + SRAM_MODELS + bench('reset_top_dut.sv'))
    named = 'stat_error[0] is unknown' in text
    print(f'selftest: top RTL without the stat_error reset {"fails" if not passed else "PASSES"}'
          f'{", naming stat_error" if named else ", without naming stat_error"}', flush=True)
    outcome &= not passed and named

    if netlist:
        text = pathlib.Path(netlist).read_text()
        flop = r'\\u_apply\.u_bank\.init_active\$\S*'
        pattern = re.compile(r'(sg13g2_sdfrbpq?_\d+\s+' + flop + r'\s*\([^;]*?\.RESET_B\()([^()]*)(\))', re.S)
        damaged, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
        if count != 1:
            raise SystemExit('selftest: the table initialization flop was not found in the netlist')
        copy = scratch / 'glm_lane_without_init_reset.v'
        copy.write_text(damaged)
        passed, text = lane_netlist(scratch, copy, 'lane_netlist_without_init_reset')
        named = 'cfg_ready is unknown' in text
        print(f'selftest: lane netlist without the table initialization reset {"fails" if not passed else "PASSES"}'
              f'{", naming cfg_ready" if named else ", without naming cfg_ready"}', flush=True)
        outcome &= not passed and named
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='+', choices=['top_rtl', 'lane_rtl', 'lane_netlist', 'top_netlist', 'selftest'])
    parser.add_argument('--netlist', help='placed lane netlist')
    parser.add_argument('--top-netlist', help='placed top netlist, whose lanes come from --netlist')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'scan' / 'reset'))
    options = parser.parse_args()
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(options.netlist).resolve() if options.netlist else None
    top = pathlib.Path(options.top_netlist).resolve() if options.top_netlist else None

    passed = failed = 0
    for case in options.cases:
        if case == 'top_rtl':
            ok = top_rtl(build)[0]
        elif case == 'lane_rtl':
            ok = lane_rtl(build)[0]
        elif case == 'lane_netlist':
            if netlist is None or not netlist.exists():
                raise SystemExit('lane_netlist needs --netlist with an existing file')
            ok = lane_netlist(build, netlist)[0]
        elif case == 'top_netlist':
            if top is None or netlist is None:
                raise SystemExit('top_netlist needs --top-netlist and --netlist')
            ok = top_netlist(build, top, netlist)[0]
        else:
            ok = selftest(build, netlist)
        passed += ok
        failed += not ok
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
