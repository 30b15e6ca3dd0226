#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each mutant is a list of edits: (file, name of the copy or None to keep it, [(text, new text)]).
# The module that holds the mutant is copied as MODULE_m, so that a harness holds it beside the
# original. A text to change must be found exactly once, so an edit of the RTL stops the proof
# instead of letting it prove something else.
MUTANTS = {
    # top 1: bit 5 of the read of x_stage[0] stuck at 1
    'top1': [('rtl/glm_apply.sv', 'glm_apply_m', [(
        '    for (int s = 1; s < 3; s++) begin\n'
        '      x_stage[s] <= x_stage[s - 1];\n'
        '    end\n',
        '    x_stage[1] <= {1\'b1, x_stage[0][4:0]};\n'
        '    x_stage[2] <= x_stage[1];\n')])],
    # top 91: pending_max_spread loaded at every edge of the gated clock
    'top91': [('rtl/glm_hist_scan.sv', 'glm_hist_scan_m', [(
        '      pending_min_count <= request_min_count;\n'
        '      pending_max_spread <= request_max_spread;\n'
        '    end\n',
        '      pending_min_count <= request_min_count;\n'
        '    end\n'
        '    pending_max_spread <= request_max_spread;\n')])],
    # top 99: bist_write of lane 1's memory test controller never reset
    'top99': [('rtl/glm_mbist.sv', 'glm_mbist_m', [(
        '      bist_write <= 1\'b0;\n',
        ''), (
        '      bist_write <= launch & op_write;\n'
        '      bist_read <= launch & ~op_write;\n'
        '    end\n'
        '  end\n',
        '      bist_read <= launch & ~op_write;\n'
        '    end\n'
        '  end\n'
        '\n'
        '  always_ff @(posedge controller_clk)\n'
        '    bist_write <= launch & op_write;\n')])],
    # top 105: the scan's clock gate always enabled
    'top105': [('rtl/glm_hist_scan.sv', 'glm_hist_scan_m', [(
        '    .enable      (busy | pending | request | ~rst_n),\n',
        '    .enable      (busy | pending | request | 1\'b1),\n')])],
    # top 107: port B enable of the second histogram memory ignores test_mode
    'top107': [('rtl/glm_hist_ram.sv', 'glm_hist_ram_m', [(
        '  assign b_men = b_enable & ~(test_mode | hold);\n',
        '  assign b_men = b_enable & ~(1\'b0 | hold);\n')]),
               ('rtl/glm_hist_fill.sv', None, [(
        '  glm_hist_ram u_hist1 (\n',
        '  glm_hist_ram_m u_hist1 (\n')])],
    # lane 6: port A enable of the second histogram memory ignores test_mode
    'lane6': [('rtl/glm_hist_ram.sv', 'glm_hist_ram_m', [(
        '  assign a_men = a_enable & ~(test_mode | hold);\n',
        '  assign a_men = a_enable & ~(1\'b0 | hold);\n')]),
              ('rtl/glm_hist_fill.sv', None, [(
        '  glm_hist_ram u_hist1 (\n',
        '  glm_hist_ram_m u_hist1 (\n')])],
    # lane 106: percent_level loaded in every cycle but the one with result_load
    'lane106': [('rtl/glm_hist_scan.sv', 'glm_hist_scan_m', [(
        '    if (result_load) begin\n'
        '      percent_level <= divide_level;\n'
        '      percent_count <= divide_count;\n',
        '    if (!result_load)\n'
        '      percent_level <= divide_level;\n'
        '    if (result_load) begin\n'
        '      percent_count <= divide_count;\n')])],
    # max_spread taken from the request port at the start, which legal input reaches
    'top91_reached': [('rtl/glm_hist_scan.sv', 'glm_hist_scan_m', [(
        '      max_spread <= pending_max_spread;\n',
        '      max_spread <= request_max_spread;\n')])],
}


def mutate(name, out_dir):
    written = []
    for path, copy_name, changes in MUTANTS[name]:
        text = (ROOT / path).read_text()
        for before, after in changes:
            if text.count(before) != 1:
                sys.exit(f'{name}: the text to change is found {text.count(before)} times in {path}')
            text = text.replace(before, after)
        out = pathlib.Path(out_dir) / pathlib.Path(path).name
        if copy_name:
            module = pathlib.Path(path).stem
            text, renamed = re.subn(rf'\bmodule\s+{module}\b', f'module {copy_name}', text)
            if renamed != 1:
                sys.exit(f'{name}: module {module} not found in {path}')
            out = out.with_name(f'{copy_name}.sv')
        out.write_text(text)
        written.append(out)
    return written


def main():
    parser = argparse.ArgumentParser(description='Writes RTL copies that hold one survivor of the mutant check.')
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('out_dir')
    args = parser.parse_args()
    pathlib.Path(args.out_dir).mkdir(parents=True, exist_ok=True)
    for out in mutate(args.mutant, args.out_dir):
        print(out)


if __name__ == '__main__':
    main()
