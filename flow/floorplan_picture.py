#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : blocks, macros and cells of a routed level
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Drawn layer, fill colour and frame colour of each kind of shape, bottom
# first. Signal wires are drawn faint so that the cells stay readable.
KINDS = [
    ("wires",      db.LayerInfo(1, 0), 0xd8d8d8, 0xd8d8d8),
    ("cells",      db.LayerInfo(2, 0), 0x5fa86f, 0x5fa86f),
    ("macros",     db.LayerInfo(3, 0), 0xd2691e, 0x7a3a0c),
    ("blocks",     db.LayerInfo(4, 0), 0x9fbfdf, 0x2f4f7f),
    ("die",        db.LayerInfo(5, 0), 0xffffff, 0x000000),
    ("names",      db.LayerInfo(6, 0), 0x000000, 0x000000),
]
INSTANCE_NAME = "name"
VIA_PREFIX = "VIA_"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the blocks, macros and placed cells of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells drawn as hardened blocks, with their names")
    parser.add_argument("--macros", nargs="*", default=[], help="cells drawn as memory macros")
    parser.add_argument("--hide", nargs="*", default=[], help="patterns of cells left out (fill, taps)")
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(def_file, lefs):
    """The routed level with its die area and signal wires alone."""
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = INSTANCE_NAME
    config.via_cellname_prefix = VIA_PREFIX
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def kind_of(name, arguments):
    if name in arguments.blocks:
        return "blocks"
    if name in arguments.macros:
        return "macros"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.hide):
        return None
    return "cells"


def macro_sizes(lefs, dbu):
    """{macro: box in database units} from the SIZE of each LEF macro."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise SystemExit(f"floorplan_picture: {path}: macro {name} has an origin off 0 0")
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = db.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                elif name and words == ["END", name]:
                    name = None
    return sizes


def redraw(source, arguments):
    """A flat layout of one box an instance, on a layer for each kind."""
    top = source.top_cell()
    sizes = macro_sizes(arguments.lef, source.dbu)
    outline = source.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        raise SystemExit("floorplan_picture: the DEF gave no die area")

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {kind: picture.layer(info) for kind, info, _, _ in KINDS}
    counts = {kind: 0 for kind, _, _, _ in KINDS}

    # Vias come as cells of their own, with no LEF macro.
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            if master.startswith(VIA_PREFIX):
                continue
            raise SystemExit(f"floorplan_picture: no LEF macro for {master}")
        kind = kind_of(master, arguments)
        if kind is None:
            continue
        placed = sizes[master].transformed(instance.trans)
        cell.shapes(layers[kind]).insert(placed)
        counts[kind] += 1
        if kind == "blocks":
            name = instance.property(INSTANCE_NAME) or master
            cell.shapes(layers["names"]).insert(db.Text(name, db.Trans(placed.center())))

    for index in source.layer_indexes():
        if index == outline:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        cell.shapes(layers["wires"]).insert(region)
        counts["wires"] += region.count()

    cell.shapes(layers["die"]).insert(top.bbox_per_layer(outline))
    return picture, counts


def write_png(picture, width, path):
    die = picture.top_cell().bbox()
    height = round(width * die.height() / die.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for kind, info, fill, frame in KINDS:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "die" else 0
        node.width = 1
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die.to_dtype(picture.dbu)).enlarged(2.0, 2.0))
    view.save_image_with_options(path, width, height, 0, 2, 0, db.DBox(), False)
    return height


def add_text(path, key, text):
    """Add a tEXt chunk after the PNG header chunk."""
    with open(path, "rb") as handle:
        data = handle.read()
    signature, rest = data[:8], data[8:]
    length = struct.unpack(">I", rest[:4])[0]
    header, rest = rest[:12 + length], rest[12 + length:]
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(signature + header + chunk + rest)


def main():
    arguments = parse_arguments()
    source = read_def(arguments.def_file, arguments.lef)
    picture, counts = redraw(source, arguments)
    for kind in ("blocks", "macros"):
        if getattr(arguments, kind) and counts[kind] == 0:
            raise SystemExit(f"floorplan_picture: no instance of {' '.join(getattr(arguments, kind))} in the DEF")
    if counts["cells"] == 0:
        raise SystemExit("floorplan_picture: no placed cell in the DEF")

    name = picture.top_cell().name
    height = write_png(picture, arguments.width, arguments.out)

    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    add_text(arguments.out, "Comment",
             f"Generated by flow/floorplan_picture.py from {os.path.basename(arguments.def_file)} "
             f"of {name}, sha256 {digest}")
    print(f"floorplan_picture: {arguments.out}, {arguments.width} x {height} px, "
          + ", ".join(f"{counts[kind]} {kind}" for kind in ("blocks", "macros", "cells", "wires")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
