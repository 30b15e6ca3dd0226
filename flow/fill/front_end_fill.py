#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
ACTIV = 1
GATPOLY = 5
EDGE_SEAL = (39, 0)

# Every cell keeps the front-end fill this far from its outline. It covers the wells that reach 0.39 um past a
# standard cell's edge plus the 1.0 um of AFil.d, and the 1.5 um of AFil.i inside a macro.
CELL_CLEARANCE = 1.6
# The chip's own shapes along the outline keep their spacing to the block's fill.
EDGE_CLEARANCE = 1.5
SEAL_WIDTH = 5.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def flatten_fill_cells(layout, top):
    # The DEF reader puts the metal fill into a child cell. Sign-off wants fill in the top cell itself.
    for inst in list(top.each_inst()):
        child = layout.cell(inst.cell_index)
        if child.name.endswith("_DEF_FILL"):
            inst.flatten()
    for cell in list(layout.each_cell()):
        if cell.name.endswith("_DEF_FILL") and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())


def keep_out(layout, top, die):
    outlines = db.Region()
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if child.name.startswith("VIA"):
            continue
        outlines.insert(inst.bbox())
    clearance = int(round(CELL_CLEARANCE / layout.dbu))
    region = outlines.sized(clearance)
    edge = int(round(EDGE_CLEARANCE / layout.dbu))
    region += db.Region(die) - db.Region(die.enlarged(-edge, -edge))
    region.merge()
    return region


def scratch_input(layout, top, die, path):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell(top.name)
    region = keep_out(layout, top, die)
    for layer in (ACTIV, GATPOLY):
        cell.shapes(scratch.layer(layer, NOFILL_DATATYPE)).insert(region)
    seal = int(round(SEAL_WIDTH / layout.dbu))
    ring = db.Region(die.enlarged(seal, seal)) - db.Region(die)
    cell.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)
    scratch.write(path)
    return region.area() * layout.dbu ** 2


def run_generator(scratch, filled, log):
    pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(pdk / "libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(pdk / "libs.tech/klayout/tech/scripts/filler.py"),
               "-rd", f"output_file={filled}", "-rd", "no_metal", "-rd", "no_topmetal", str(scratch)]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not pathlib.Path(filled).exists():
        sys.exit(f"the kit's fill generator failed, see {log}")


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    flatten_fill_cells(layout, top)
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 4)))
    if boundary.is_empty():
        sys.exit("no outline (189/4) in the top cell")
    die = boundary.bbox()

    # GENERATOR
    scratch = work / "keep_out.gds"
    filled = work / "filled.gds"
    blocked = scratch_input(layout, top, die, scratch)
    run_generator(scratch, filled, work / "generator.log")

    # MERGE
    generated = db.Layout()
    generated.read(str(filled))
    source = generated.cell(arguments.top)
    die_area = die.area() * layout.dbu ** 2
    for layer, name in ((ACTIV, "Activ"), (GATPOLY, "GatPoly")):
        index = generated.find_layer(layer, FILL_DATATYPE)
        shapes = db.Region() if index is None else db.Region(source.begin_shapes_rec(index))
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(shapes)
        area = shapes.area() * layout.dbu ** 2
        print(f"{name:8s} {shapes.count():8d} fill shapes {area:12.1f} um2 {100 * area / die_area:6.2f}% of the die")
    print(f"keep-out {blocked:12.1f} um2 of {die_area:.1f} um2")
    layout.write(arguments.out)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
