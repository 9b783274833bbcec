#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_merge.py    GDS of a level from its DEF and cell layouts
# ------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the routing metals, and the datatypes of their
# drawn shapes and of pins
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="GDS of a lower level, with its LEF beside it")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    platform = json.loads(args.platform.read_text())
    block_lefs = [str(gds.with_suffix(".lef")) for gds in args.block]
    layouts = [platform["cell_gds"]] + platform["sram_gds"] + [str(gds) for gds in args.block]
    for path in [args.def_file] + [Path(name) for name in layouts + block_lefs]:
        if not path.is_file():
            fail(f"missing {path}")

    # ------------------------------------------------------------------
    # DEF with empty cells
    # ------------------------------------------------------------------

    # The cells come in as empty names, so that only their own layouts
    # fill them and a cell without one is found below.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = platform["gds_map"]
    lefdef.lef_files = [platform["tech_lef"], platform["cell_lef"]] + platform["sram_lefs"] + block_lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # ------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------

    for path in layouts:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Only the placed cells must have a layout: the SRAM layouts hold
    # empty cells of their own.
    placed = {merged.cell(index) for index in merged_top.each_child_cell()}
    empty = sorted(cell.name for cell in placed if cell.is_empty())
    if empty:
        fail(f"{len(empty)} placed cells have no layout, first {empty[0]}")

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    # Each pin shape of the top cell is also drawn as metal, so that the
    # wires of the level above end on metal wherever they reach the pin.
    for name, number in METALS.items():
        pin_layer = merged.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawn = merged.layer(number, DRAWING)
        pins = db.Region(merged_top.shapes(pin_layer))
        uncovered = pins - db.Region(merged_top.begin_shapes_rec(drawn))
        merged_top.shapes(drawn).insert(pins)
        print(f"{name:<10} {pins.count():5d} pin shapes, {uncovered.count():5d} not drawn before")

    # No time stamps, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(str(args.out), save)
    cells = sum(1 for _ in merged.each_cell())
    print(f"wrote {args.out}: {cells} cells, top {args.top}")


if __name__ == "__main__":
    main()
