#!/usr/bin/env python3
# ============================================================================
# layout_figures.py : starting utilization, channels and block Vt mix
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level-figures", help="this level's account from the layout session")
    parser.add_argument("--partition-figures", help="the partition's account, for the block's Vt mix")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # The floorplan check's own measures are used as they stand.
    checker = check_floorplan.Checker(arguments)
    level = arguments.level
    lines = []
    start, usable = checker.utilization(checker.start_design, False)
    lines.append(f"FIGURE layout.{level}.utilization_start {start:.2f} % of {usable:.0f} um2")

    if checker.partitions:
        lanes = checker.lanes()
        boxes = [check_floorplan.component_box(checker.design, checker.macros, lanes[lane]) for lane in sorted(lanes)]
        for lane in range(1, len(boxes)):
            channel = boxes[lane - 1][1] - boxes[lane][3]
            lines.append(f"FIGURE layout.{level}.channel.lane{lane - 1}_lane{lane} {channel:.3f} um")

    # Vt mix of the block: the top's own cells and every copy of the partition.
    if arguments.partition_figures:
        own = read_figures(arguments.level_figures)
        partition = read_figures(arguments.partition_figures)
        partition_name = checker.settings["FLOORPLAN_STACK_CELL"]
        copies = len(checker.partitions)
        cells = int(own[f"layout.{level}.cells"]) + copies * int(partition[f"layout.{partition_name}.cells"])
        slvt = int(own[f"layout.{level}.slvt_cells"]) + copies * int(partition[f"layout.{partition_name}.slvt_cells"])
        lines.append(f"FIGURE layout.block.cells {cells}")
        lines.append(f"FIGURE layout.block.slvt_share {100.0 * slvt / cells:.2f} %")

    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
