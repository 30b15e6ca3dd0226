#!/usr/bin/env python3
"""TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR).

A TopMetal2 line wider than 5.0 um must keep 5.0 um of space to any other
TopMetal2 edge that faces it over a parallel run of more than 50.0 um. The
kit's deck states the rule, but on this machine it reports nothing even for two
wide bars 3 um apart, so the rule is judged here on the GDS as streamed.

Wide parts are TopMetal2 drawing (134/0) opened by half the width bound.
Every pair of facing TopMetal2 edges closer than the space bound over a
projection of more than the run bound is a candidate; a candidate is a marker
where at least one of its edges bounds a wide part. TopMetal2 over the
inductor layer (27/0) is left out, as the rule leaves it out.

--selftest draws the rule's corner cases and fails unless each gives the
expected number of markers; --draw writes one of them to a GDS file.
"""
import argparse
import os
import sys

import klayout.db as db

TM2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def markers(layout, cell):
    """The marker edge pairs of the rule, in database units."""
    dbu = layout.dbu
    space = round(SPACE_UM / dbu)
    half_width = round(WIDTH_UM / 2 / dbu)
    run = round(RUN_UM / dbu)
    metal = db.Region()
    inductor = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == TM2:
            metal += db.Region(cell.begin_shapes_rec(index))
        elif (info.layer, info.datatype) == INDUCTOR:
            inductor += db.Region(cell.begin_shapes_rec(index))
    metal.merge()
    lines = metal - inductor
    wide = lines.sized(-half_width).sized(half_width)
    wide_edges = lines.edges() & wide.edges()
    # Space and notch, facing edges only, projection strictly over the run bound.
    candidates = lines.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
    found = []
    for pair in candidates.each():
        if not (db.Edges([pair.first]) & wide_edges).is_empty() or not (db.Edges([pair.second]) & wide_edges).is_empty():
            found.append(pair)
    return metal.count(), found


def judge(path, top, out):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        print(f"no cell {top} in {path}")
        print("FAIL tm2-wide-space")
        return 1
    count, found = markers(layout, cell)
    if count == 0:
        print(f"no TopMetal2 drawing shapes in {path}: the rule cannot be judged")
        print("FAIL tm2-wide-space")
        return 1
    dbu = layout.dbu
    lines = []
    for pair in found:
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        lines.append(f"marker at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}): "
                     f"space {pair.distance() * dbu:.2f} um over {run:.2f} um")
    if out:
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "markers.txt"), "w") as stream:
            stream.write("".join(line + "\n" for line in lines))
    print(f"{path}: {count} merged TopMetal2 shapes, rule TM2.bR ({SPACE_UM} um beside a line wider than "
          f"{WIDTH_UM} um over a run of more than {RUN_UM} um): {len(found)} markers")
    for line in lines[:20]:
        print("  " + line)
    if found:
        print("FAIL tm2-wide-space")
        return 1
    print("PASS tm2-wide-space")
    return 0


# Each case: a short name, what it draws, the boxes in um, the markers expected.
CASES = [
    ("bars_3um", "two wide bars 3 um apart over 300 um", [(0, 0, 300, 14), (0, 17, 300, 31)], 1),
    ("bars_4p99um", "two wide bars 4.99 um apart over 300 um", [(0, 0, 300, 14), (0, 18.99, 300, 32.99)], 1),
    ("bars_5um", "two wide bars 5 um apart over 300 um", [(0, 0, 300, 14), (0, 19, 300, 33)], 0),
    ("wide_narrow", "a wide and a 4 um line 3 um apart over 300 um", [(0, 0, 300, 14), (0, 17, 300, 21)], 1),
    ("narrow_narrow", "two 4 um lines 3 um apart over 300 um", [(0, 0, 300, 4), (0, 7, 300, 11)], 0),
    ("short_run", "two wide bars 3 um apart over 40 um", [(0, 0, 40, 14), (0, 17, 40, 31)], 0),
    ("trunk_end", "a wide trunk ending 3 um from a wide bar", [(0, 0, 300, 14), (100, 17, 124, 500)], 0),
    ("notch", "a notch 3 um wide and 100 um deep between wide arms",
     [(0, 0, 14, 100), (17, 0, 31, 100), (0, 100, 31, 120)], 1),
    ("inductor", "two wide bars 3 um apart over the inductor layer", [(0, 0, 300, 14), (0, 17, 300, 31)], 0),
    ("no_metal", "no TopMetal2 at all", [], 0),
]


def draw(name):
    """A layout of one case, in a top cell named selftest."""
    _, _, boxes, _ = next(case for case in CASES if case[0] == name)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("selftest")
    metal = layout.layer(*TM2)
    for box in boxes:
        cell.shapes(metal).insert(db.DBox(*box))
    if name == "inductor":
        cell.shapes(layout.layer(*INDUCTOR)).insert(db.DBox(-10, -10, 310, 40))
    if not boxes:
        cell.shapes(layout.layer(133, 0)).insert(db.DBox(0, 0, 300, 14))
    return layout, cell


def selftest():
    failed = 0
    for name, text, _, expected in CASES:
        layout, cell = draw(name)
        _, found = markers(layout, cell)
        verdict = "ok" if len(found) == expected else "WRONG"
        failed += verdict != "ok"
        print(f"{verdict}: {text}: {len(found)} markers, expected {expected}")
    if failed:
        print("FAIL tm2-wide-space selftest")
        return 1
    print("PASS tm2-wide-space selftest")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--draw", choices=[case[0] for case in CASES], help="write one self-test case to --gds")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.draw:
        layout, _ = draw(arguments.draw)
        layout.write(arguments.gds)
        return 0
    if not arguments.gds or not arguments.top:
        parser.error("--gds and --top are needed")
    return judge(arguments.gds, arguments.top, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
