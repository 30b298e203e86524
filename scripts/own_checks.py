#!/usr/bin/env python3
# ============================================================================
# own_checks.py : the project's own figures against their limits
# ============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

LEVELS = ("pcs_lane", "gaillardia_pcs")
CORNERS = ("SS", "TT", "FF")
PARTITION_CLOCKS = ("core_clk", "tx_clk", "rx_clk")

# ---------------------------------------------------------------- limits
# The limits are those of Gaillardia-PCS Four-Lane PCS Specification,
# section 10, and of Gaillardia-PCS Floorplan, section 2 for the starting
# utilization (within 1 point). The first rule whose pattern matches a
# figure binds it. A rule of kind "expect" compares a figure with the
# reference that its own line carries (expect=N), and "info" lines are
# reported without a limit.
RULES = [
    ("*.exit_status", "equal", 0, ""),
    ("flat.*.partition_copies", "equal", 4, ""),
    ("flat.*.unannotated_drivers", "equal", 0, ""),
    ("flat.*.partially_annotated_drivers", "equal", 0, ""),
    ("flat.shift.*.scan_ends", "min", 1, ""),
    ("layout.*.unannotated_drivers", "equal", 0, ""),
    ("layout.*.partially_annotated_drivers", "equal", 0, ""),
    ("flat.*.setup.*", "min", 0.0, "ps"),
    ("flat.*.hold.*", "min", 0.0, "ps"),
    ("flat.*.ports_without_register", "equal", 0, ""),
    ("flat.func.*.core_clk.skew", "max", 100.0, "ps"),
    ("flat.func.*.core_clk.insertion", "max", 595.0, "ps"),
    ("flat.*", "info", None, ""),
    ("layout.pcs_lane.*.skew", "max", 80.0, "ps"),
    ("layout.pcs_lane.*.insertion", "max", 350.0, "ps"),
    ("layout.gaillardia_pcs.*.tx_clk.balance", "max", 10.0, "ps"),
    ("layout.gaillardia_pcs.*.tx_clk.partition_pins", "equal", 4, ""),
    ("layout.pcs_lane.utilization_start", "range", (57.0, 59.0), "%"),
    ("layout.gaillardia_pcs.utilization_start", "range", (51.0, 53.0), "%"),
    ("layout.gaillardia_pcs.channel.*", "range", (0.0, 12.0), "um"),
    ("layout.*.slvt_share", "max", 35.0, "%"),
    ("layout.pcs_lane.hold.total.share", "max", 8.0, "%"),
    ("layout.gaillardia_pcs.hold.total.share", "max", 10.0, "%"),
    ("layout.*.hold.total.buffers", "min", 1, ""),
    ("layout.*", "info", None, ""),
    ("reset_x.*.checks", "min", 1, ""),
    ("reset_x.*.unknown", "equal", 0, ""),
    ("scan.*.bad_bits", "equal", 0, ""),
    ("ports.gaillardia_pcs.lane_ports", "equal", 2048, ""),
    ("ports.pcs_lane.lane_ports", "equal", 512, ""),
    ("ports.*.not_direct", "equal", 0, ""),
    ("ports.*.unbuffered", "equal", 0, ""),
    ("scan.*", "expect", None, ""),
]

# ---------------------------------------------------------------- required figures
# Each check must deliver at least these, or it fails as incomplete.
REQUIRED = {
    "flat": [f"flat.{mode}.SS.setup.*" for mode in ("func", "shift")]
    + [f"flat.{mode}.{corner}.hold.*" for mode in ("func", "shift") for corner in CORNERS]
    + [f"flat.func.{corner}.core_clk.{figure}" for corner in CORNERS for figure in ("skew", "insertion")]
    + [f"flat.shift.{corner}.hold.scan_paths" for corner in CORNERS]
    + [f"flat.func.{corner}.lane{lane}_{bus}_data.{figure}" for corner in CORNERS for lane in range(4)
       for bus in ("rx", "tx") for figure in ("ports_without_register", "u_lane*.arrival")],
    "layout": [f"layout.pcs_lane.{corner}.{clock}.{figure}" for corner in CORNERS
               for clock in PARTITION_CLOCKS for figure in ("skew", "insertion")]
    + [f"layout.gaillardia_pcs.{corner}.tx_clk.balance" for corner in CORNERS]
    + [f"layout.{level}.{figure}" for level in LEVELS
       for figure in ("utilization_start", "slvt_share", "hold.total.share", "hold.same_domain.area",
                      "hold.macro_pin.area", "hold.cross_domain_shift.area")]
    + ["layout.gaillardia_pcs.channel.*", "layout.block.slvt_share"],
    "reset_x": [f"reset_x.{start}.{figure}" for start in ("each", "together") for figure in ("checks", "unknown")],
    "ports": ["ports.gaillardia_pcs.lane_ports", "ports.gaillardia_pcs.not_direct",
              "ports.pcs_lane.lane_ports", "ports.pcs_lane.unbuffered"],
    "scan": [f"scan.{level}.chain*.{figure}" for level in LEVELS
             for figure in ("length", "inversion", "bad_bits", "traced_length")]
    + [f"scan.{level}.chains" for level in LEVELS],
}


class Figure:
    def __init__(self, line, source):
        words = line.split()
        self.name = words[1] if len(words) > 1 else "?"
        self.text = words[2] if len(words) > 2 else ""
        self.source = source
        self.unit = words[3] if len(words) > 3 and "=" not in words[3] else ""
        self.expect = None
        for word in words[3:]:
            if word.startswith("expect="):
                self.expect = word[len("expect="):]
        try:
            self.value = float(self.text)
        except ValueError:
            self.value = None


def judge(figure):
    """Limit text and verdict of one figure."""
    for pattern, kind, limit, unit in RULES:
        if not fnmatch.fnmatchcase(figure.name, pattern):
            continue
        if kind == "info":
            return "-", "info"
        if figure.value is None:
            return "number", "FAIL"
        if kind == "expect":
            if figure.expect is None:
                return "a reference", "FAIL"
            return f"= {figure.expect}", "PASS" if figure.text == figure.expect else "FAIL"
        if kind == "equal":
            return f"= {limit}", "PASS" if figure.value == limit else "FAIL"
        if kind == "min":
            return f">= {limit:g} {unit}".strip(), "PASS" if figure.value >= limit else "FAIL"
        if kind == "max":
            return f"<= {limit:g} {unit}".strip(), "PASS" if figure.value <= limit else "FAIL"
        low, high = limit
        return f"{low:g} to {high:g} {unit}".strip(), "PASS" if low <= figure.value <= high else "FAIL"
    return "no rule", "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", dest="checks", action="append", default=[], choices=sorted(REQUIRED),
                        help="a check whose figures must all be present")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    figures = []
    problems = []
    for path in arguments.files:
        if not Path(path).is_file():
            problems.append(f"missing {path}")
            continue
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
        if not lines:
            problems.append(f"empty {path}")
        for line in lines:
            if not line.startswith("FIGURE "):
                problems.append(f"unparsed line in {path}: {line[:80]}")
                continue
            figures.append(Figure(line, path))

    seen = {}
    for figure in figures:
        if figure.name in seen and seen[figure.name] != figure.text:
            problems.append(f"{figure.name} given twice, {seen[figure.name]} and {figure.text}")
        seen[figure.name] = figure.text
    for check in arguments.checks:
        for pattern in REQUIRED[check]:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in seen):
                problems.append(f"no figure {pattern}")

    rows = []
    for figure in figures:
        limit, verdict = judge(figure)
        rows.append((figure.name, f"{figure.text} {figure.unit}".strip(), limit, verdict))
    width = max([len(row[0]) for row in rows] + [10])
    for name, value, limit, verdict in rows:
        print(f"{name:<{width}}  {value:>14}  {limit:<16}  {verdict}")
    for problem in problems:
        print(f"{'incomplete':<{width}}  {problem}  FAIL")

    failed = sum(1 for row in rows if row[3] == "FAIL") + len(problems)
    print(f"own checks ({' '.join(arguments.checks) or 'figures given'}): "
          f"{'PASS' if failed == 0 else f'FAIL, {failed} of {len(rows) + len(problems)}'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
