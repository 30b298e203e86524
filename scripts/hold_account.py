#!/usr/bin/env python3
# ============================================================================
# hold_account.py : hold account datasheet of both levels
# ============================================================================

import argparse
import fnmatch
import hashlib
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own_checks  # noqa: E402

PARTITION, TOP = own_checks.LEVELS
LEVEL_NAMES = {PARTITION: "Partition ``pcs_lane``", TOP: "Top ``gaillardia_pcs``"}
CLASSES = [
    ("macro_pin", "Macro pin"),
    ("cross_domain_shift", "Cross-domain shift"),
    ("same_domain", "Same domain"),
]
KINDS = [
    ("repair_delay", "Delay cells of hold repair and of the ECO before lane-to-core ends (``hold*``, ``eco_cross_delay*``)"),
    ("repair_buffer", "Buffers of hold repair (``hold*``)"),
    ("scan_delay", "Scan input delay cells of the ECO (``eco_scan_delay*``)"),
    ("port_delay", "Port buffers resized into delay cells"),
    ("other_delay", "Delay cells of other repairs"),
]


class AccountError(Exception):
    pass


# ---------------------------------------------------------------- figures
def read_figures(path, level):
    """Figures of one level's SS session, checked for completeness."""
    path = Path(path)
    if not path.is_file():
        raise AccountError(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if not line.startswith("FIGURE "):
            raise AccountError(f"unparsed line in {path}: {line[:80]}")
        figure = own_checks.Figure(line, str(path))
        figures[figure.name] = figure

    def value(name):
        if name not in figures:
            raise AccountError(f"{path} has no figure {name}")
        if figures[name].value is None:
            raise AccountError(f"{name} is not a number: {figures[name].text}")
        return figures[name].value

    status = value(f"layout.{level}.SS.exit_status")
    if status != 0:
        raise AccountError(f"the session that wrote {path} ended with status {status:g}")

    prefix = f"layout.{level}.hold"
    account = {
        "cells": value(f"{prefix}.total.buffers"),
        "area": value(f"{prefix}.total.area"),
        "cell_area": value(f"layout.{level}.cell_area"),
        "share": value(f"{prefix}.total.share"),
        "copies": value(f"layout.{level}.partition_copies"),
        "share_figure": figures[f"{prefix}.total.share"],
        "classes": {},
        "serves": {},
    }
    for name, _ in CLASSES:
        entry = {
            "cells": value(f"{prefix}.{name}.buffers"),
            "area": value(f"{prefix}.{name}.area"),
            "shared": value(f"{prefix}.{name}.shared_buffers"),
            "kinds": {kind: (value(f"{prefix}.{name}.{kind}.buffers"), value(f"{prefix}.{name}.{kind}.area"))
                      for kind, _ in KINDS},
        }
        if sum(cells for cells, _ in entry["kinds"].values()) != entry["cells"]:
            raise AccountError(f"{level}: the kinds of {name} do not add up to its {entry['cells']:g} cells")
        if abs(sum(area for _, area in entry["kinds"].values()) - entry["area"]) > 0.01 * len(KINDS):
            raise AccountError(f"{level}: the kinds of {name} do not add up to its {entry['area']:.2f} um2")
        account["classes"][name] = entry
    for name, figure in figures.items():
        if name.startswith(f"{prefix}.serves.") and name.endswith(".buffers"):
            account["serves"][tuple(name[len(prefix) + 8:-8].split("."))] = figure.value

    classes = account["classes"].values()
    if sum(entry["cells"] for entry in classes) != account["cells"]:
        raise AccountError(f"{level}: the classes do not add up to {account['cells']:g} cells")
    if abs(sum(entry["area"] for entry in classes) - account["area"]) > 0.01 * len(CLASSES):
        raise AccountError(f"{level}: the classes do not add up to {account['area']:.2f} um2")
    if sum(account["serves"].values()) != sum(entry["shared"] for entry in classes):
        raise AccountError(f"{level}: the cells that serve several classes do not add up")
    if account["cells"] <= 0:
        raise AccountError(f"{level}: no hold cell found; the names and cells of hold repair match "
                           "nothing in the database")
    if account["cell_area"] <= 0 or abs(100.0 * account["area"] / account["cell_area"] - account["share"]) > 0.01:
        raise AccountError(f"{level}: the share {account['share']:.2f}% does not follow from the areas")
    return account


def budget(account):
    """The share's limit in %, and whether the share keeps to it, by the own checks' rule."""
    figure = account["share_figure"]
    for pattern, kind, limit, _ in own_checks.RULES:
        if fnmatch.fnmatchcase(figure.name, pattern):
            if kind != "max":
                break
            return limit, own_checks.judge(figure)[1] == "PASS"
    raise AccountError(f"the own checks give {figure.name} no upper limit")


def digest(path):
    path = Path(path)
    if not path.is_file():
        raise AccountError(f"missing {path}")
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ---------------------------------------------------------------- document
def table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""]


def paragraph(text):
    return textwrap.wrap(text, width=76) + [""]


def count(value):
    return f"{value:,.0f}"


def area(value):
    return f"{value:,.2f}"


NUMBERS = {2: "two", 3: "three", 4: "four"}


def document(run, accounts, databases, limits, title="Gaillardia-PCS Hold Account", file_name="hold_account.rst"):
    levels = (PARTITION, TOP)
    lines = [
        ".. " + "=" * 76,
        f".. {file_name} : hold repair cells of both levels by class",
        ".. " + "=" * 76,
        "",
        ".. Generated by scripts/hold_account.py (make hold-account) from the final",
        ".. routed database of each level. Do not edit by hand.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]

    # ---------------------------------------------------------------- hold repair
    lines += section(1, "Hold repair")
    lines += paragraph(
        "Hold is repaired in both levels at SS and FF with the kit's HB delay cells, which the flow "
        "frees for hold alone, first in the functional mode and then in both modes together. Repair "
        "runs after the clock tree, again after global routing, and in the ECO stage on the extracted "
        "wires, where delay cells are also placed in front of scan inputs whose shift-mode hold is "
        "short. The specification limits hold cells to 8% of the cell area in a partition and 10% at "
        "the top (Gaillardia-PCS Four-Lane PCS Specification, section 10).")
    lines += paragraph(
        "This account counts every cell of the final routed database that hold repair or the ECO "
        "stage added, and classes each by the paths that it serves. The top's account counts the "
        "top's own cells. The partition's counts one copy, which is the same layout in all four "
        "instances.")
    lines += paragraph(
        f"The figures are those of layout run {run}. This document is generated by "
        "``scripts/hold_account.py`` from the hold account that ``scripts/hold_account.tcl`` writes in "
        "the SS session of the layout figures, read from the databases in the following table.")
    lines += table(f"Databases of layout run {run}", [30, 70], ["Level", "``final.odb``, sha256"],
                   [[LEVEL_NAMES[level], f"``{databases[level]}``"] for level in levels])

    # ---------------------------------------------------------------- budget
    lines += section(2, "Budget")
    lines += paragraph(
        "The hold cells of each level are given against the budget in the following table. Cell area "
        "is the area of every standard cell of the level, with fill and tap cells, macros and "
        "partitions left out.")
    rows = []
    for level in levels:
        account = accounts[level]
        limit, within = limits[level]
        rows.append([LEVEL_NAMES[level], count(account["cells"]), area(account["area"]),
                     area(account["cell_area"]), f"{account['share']:.2f}", f"{limit:g}",
                     "within" if within else "over"])
    lines += table(f"Hold cells against the budget, run {run}", [26, 10, 12, 14, 10, 10, 10],
                   ["Level", "Cells", "Area (um2)", "Cell area (um2)", "Share (%)", "Limit (%)", "State"], rows)

    partition, top = accounts[PARTITION], accounts[TOP]
    copies = int(top["copies"])
    block_cells = top["cells"] + copies * partition["cells"]
    block_area = top["area"] + copies * partition["area"]
    block_cell_area = top["cell_area"] + copies * partition["cell_area"]
    lines += paragraph(
        f"The block holds the top's own cells and {NUMBERS.get(copies, str(copies))} partition copies. "
        f"Together their {count(block_cells)} hold cells take {area(block_area)} um2, "
        f"{100.0 * block_area / block_cell_area:.2f}% of {area(block_cell_area)} um2 of cell area.")

    # ---------------------------------------------------------------- classes
    lines += section(3, "Classes")
    lines += paragraph(
        "A cell is classed by the ends of the paths that run through it, not by the worst of those "
        "paths. Every start in its fan-in reaches every end in its fan-out through it, so its classes "
        "follow from those two sets and from the clocks that the functional constraints give them:")
    lines += [
        "- Macro pin: an end is an input pin of a deskew macro.",
        "- Cross-domain shift: an end is the scan input of a register, a",
        "  ``scan_out`` port or a partition's scan input, or a start and an end",
        "  lie in different clocks. An input that has no clock in the functional",
        "  mode, such as a reset, is timed for hold only in shift and counts here.",
        "- Same domain: an end lies in the clock of one of the starts. An end that",
        "  the constraints give no clock takes the clocks of the starts.",
        "",
    ]
    lines += paragraph(
        "A cell between a top segment's end gate and a partition's scan input has no start or no end "
        "in the functional mode, and is a cross-domain shift cell by the partition pins that it "
        "drives. A cell that serves more than one class is counted once, in the first of macro pin, "
        "cross-domain shift and same domain that it serves. Macro pins come first because their hold "
        "need is set by the macro's own timing view, and shift paths come before same-domain paths "
        "because only the shift mode times them for hold.")
    lines += paragraph(
        "The classes of each level are given in the following table. The last column counts the "
        "cells of a class that also serve another class.")
    rows = []
    for level in levels:
        account = accounts[level]
        for name, title in CLASSES:
            entry = account["classes"][name]
            rows.append([LEVEL_NAMES[level], title, count(entry["cells"]), area(entry["area"]),
                         f"{100.0 * entry['area'] / account['cell_area']:.2f}", count(entry["shared"])])
        rows.append([LEVEL_NAMES[level], "Total", count(account["cells"]), area(account["area"]),
                     f"{account['share']:.2f}", count(sum(e["shared"] for e in account["classes"].values()))])
    lines += table(f"Hold cells by class, run {run}", [26, 22, 10, 12, 14, 16],
                   ["Level", "Class", "Cells", "Area (um2)", "Share (%)", "Also another class"], rows)

    lines += paragraph(
        "The cells that serve more than one class are given in the following table, with the class "
        "in which each is counted.")
    rows = []
    for level in levels:
        for served, cells in sorted(accounts[level]["serves"].items()):
            names = [dict(CLASSES)[name] for name in served]
            rows.append([LEVEL_NAMES[level], ", ".join(names), count(cells), names[0]])
    if not rows:
        rows.append(["Both levels", "none", "0", "-"])
    lines += table(f"Cells that serve more than one class, run {run}", [26, 40, 10, 24],
                   ["Level", "Classes served", "Cells", "Counted as"], rows)

    # ---------------------------------------------------------------- kinds
    lines += section(4, "Kinds of cell")
    lines += paragraph(
        "Hold repair names its cells ``hold``, and the ECO stage names its scan input delay cells "
        "``eco_scan_delay`` and the delay cells in front of the partition's lane-to-core ends "
        "``eco_cross_delay``, which are counted with hold repair's. Every other HB delay cell counts "
        "too: a port buffer that repair resized "
        "into a delay cell, and a delay cell that a later repair took once the cells were freed. The "
        "cells of each class are given by kind in the following table.")
    rows = []
    for level in levels:
        for kind, title in KINDS:
            cells = [accounts[level]["classes"][name]["kinds"][kind][0] for name, _ in CLASSES]
            kind_area = sum(accounts[level]["classes"][name]["kinds"][kind][1] for name, _ in CLASSES)
            rows.append([LEVEL_NAMES[level], title] + [count(value) for value in cells]
                        + [count(sum(cells)), area(kind_area)])
    lines += table(f"Hold cells by kind and class, run {run}", [18, 30, 9, 11, 9, 9, 14],
                   ["Level", "Kind"] + [title for _, title in CLASSES] + ["Cells", "Area (um2)"], rows)

    # ---------------------------------------------------------------- limits
    lines += section(5, "Limits of the account")
    lines += paragraph(
        "The account is read from the final database alone, so it does not say which stage inserted "
        "a cell, and a cell that the ECO stage resized into a cell other than a delay cell is not "
        "counted. Classes follow from what a cell reaches, not from the hold slack of the path that "
        "made repair insert it. The top's paths into a partition end at the partition's pins, and the "
        "cells behind those pins are in the partition's account.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the layout run that made the databases")
    parser.add_argument("--layout", required=True, help="the layout folder, with LEVEL/final.odb")
    parser.add_argument("--figures", nargs=2, required=True, metavar=("PARTITION", "TOP"),
                        help="the SS figures of the partition and of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Gaillardia-PCS Hold Account")
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip():
            raise AccountError("no layout run named")
        accounts = {level: read_figures(path, level) for level, path in zip((PARTITION, TOP), arguments.figures)}
        limits = {level: budget(accounts[level]) for level in (PARTITION, TOP)}
        databases = {level: digest(Path(arguments.layout) / level / "final.odb") for level in (PARTITION, TOP)}
    except AccountError as error:
        print(f"hold account: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).write_text(document(arguments.run.strip(), accounts, databases, limits,
                                            arguments.title, Path(arguments.out).name))
    failed = False
    for level in (PARTITION, TOP):
        limit, within = limits[level]
        print(f"hold account: {level} {accounts[level]['share']:.2f}% of cell area, limit {limit:g}%: "
              f"{'within' if within else 'OVER'}")
        failed |= not within
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
