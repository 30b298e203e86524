#!/usr/bin/env python3
# ============================================================================
# gds.py : stream a routed DEF with its cells' layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--pin-layers", nargs="*", default=[], help="GDS layer numbers whose pins become metal")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--metal-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ---------------------------------------------------------------- DEF
    # The LEF paths are given absolute, because the technology file counts
    # its own from the folder of the DEF, and vias go missing without them.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    design_cells = {layout.cell(index).name for index in top.called_cells()}

    # ---------------------------------------------------------------- cell layouts
    # A cell read from a GDS file replaces the abstract that the LEF gave it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in arguments.gds:
        layout.read(path, merge)
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())

    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    missing = sorted(name for name in design_cells & macros if name not in drawn)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    unexplained = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unexplained:
        print("gds: no layout for " + ", ".join(unexplained), file=sys.stderr)
        return 1
    for name in missing:
        print(f"gds: {name} has no layout and stays an empty cell")

    # ---------------------------------------------------------------- pins
    # Pin shapes of the design's own cell are copied to the metal layer, so
    # that a wire of the level above always meets metal at the pin.
    for number in arguments.pin_layers:
        pin = layout.find_layer(int(number), arguments.pin_datatype)
        if pin is None:
            continue
        metal = layout.layer(int(number), arguments.metal_datatype)
        top.shapes(metal).insert(top.shapes(pin))

    # ---------------------------------------------------------------- write
    # Only the design's hierarchy is written, without the unused library
    # cells that the cell layouts brought in.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that the same database streams to the same bytes.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"gds: wrote {arguments.out}, top cell {top.name}, {len(design_cells)} cells used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
