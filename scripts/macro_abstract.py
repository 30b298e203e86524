#!/usr/bin/env python3
# ============================================================================
# macro_abstract.py : run-time copy of a macro abstract with its supply rails
#                     held clear of its signal pins
# ============================================================================
"""Write a copy of a macro's LEF in which every supply rail on the pin layer
starts far enough from the signal pins to meet the wide-metal spacing.

The kit's fakeregfile_128x64 abstract puts its 0.024 um M4 signal pins on the
west edge (x = 0 to 0.024 um) and its 0.096 um M4 supply rails from
x = 0.048 um, 0.024 um from the pins, where the technology LEF's spacing
table asks 0.072 um between wide (over 0.025 um) and minimum metal. A wire
that ends on one of the 131 pins that lie within 0.072 um of a rail then
breaks that rule whatever its route. The copy moves the west end of each
rail on the pin layer to the pins' east edge plus the spacing, rounded up to
the manufacturing grid; nothing else changes. The macro has no layout of its
own (its GDS cell is empty), so the copy changes only what the router and
sign-off are told.

The copy is written at run time under build/ and never committed.

Usage: macro_abstract.py --spacing 0.072 --grid 0.001 IN.lef OUT.lef
"""

import argparse
import math
import re
import sys


PIN_RE = re.compile(r"^(\s*)PIN\s+(\S+)\s*$")
END_RE = re.compile(r"^\s*END\s+(\S+)\s*$")
LAYER_RE = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT_RE = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
USE_RE = re.compile(r"^\s*USE\s+(\S+)\s*;\s*$")


class AbstractError(Exception):
    """The abstract is not what this script can change."""


def parse_pins(lines):
    """Return {pin: {"use": USE, "rects": [(line_no, layer, x0, y0, x1, y1)]}}."""
    pins = {}
    current = None
    layer = None
    for number, line in enumerate(lines):
        match = PIN_RE.match(line)
        if match:
            current = match.group(2)
            pins[current] = {"use": "SIGNAL", "rects": []}
            layer = None
            continue
        if current is None:
            continue
        match = END_RE.match(line)
        if match and match.group(1) == current:
            current = None
            continue
        match = USE_RE.match(line)
        if match:
            pins[current]["use"] = match.group(1)
            continue
        match = LAYER_RE.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT_RE.match(line)
        if match:
            if layer is None:
                raise AbstractError(f"line {number + 1}: RECT before any LAYER in pin {current}")
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            pins[current]["rects"].append((number, layer, x0, y0, x1, y1))
    if current is not None:
        raise AbstractError(f"pin {current} has no END")
    return pins


def rework(text, spacing, grid):
    """Return (new text, rails moved, new west end) for an abstract's text."""
    lines = text.splitlines(keepends=True)
    pins = parse_pins(lines)
    signal = [rect for pin in pins.values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    supply = [rect for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for rect in pin["rects"]]
    if not signal:
        raise AbstractError("no signal pin shapes")
    if not supply:
        raise AbstractError("no supply pin shapes")
    layers = {rect[1] for rect in signal}
    if len(layers) != 1:
        raise AbstractError(f"signal pins on several layers: {sorted(layers)}")
    layer = layers.pop()
    if any(rect[2] != 0.0 for rect in signal):
        raise AbstractError("signal pins are not all on the west edge")
    pin_east = max(rect[4] for rect in signal)
    west_end = math.ceil(round((pin_east + spacing) / grid, 6)) * grid
    moved = 0
    for number, rect_layer, x0, y0, x1, y1 in supply:
        if rect_layer != layer or x0 >= west_end:
            continue
        if x1 <= west_end:
            raise AbstractError(f"line {number + 1}: rail ends before {west_end:.3f}")
        indent = RECT_RE.match(lines[number]).group(1)
        lines[number] = f"{indent}RECT {west_end:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
        moved += 1
    if moved == 0:
        raise AbstractError("no supply rail lies within the spacing of the pins")
    return "".join(lines), moved, west_end


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spacing", type=float, required=True,
                        help="spacing between wide and minimum metal on the pin layer, um")
    parser.add_argument("--grid", type=float, required=True, help="manufacturing grid, um")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args(argv)
    with open(args.source, encoding="ascii") as handle:
        text = handle.read()
    try:
        new_text, moved, west_end = rework(text, args.spacing, args.grid)
    except AbstractError as error:
        print(f"macro_abstract: {args.source}: {error}", file=sys.stderr)
        return 1
    header = (f"# Generated by scripts/macro_abstract.py from {args.source}:\n"
              f"# {moved} supply rails start at x = {west_end:.3f} um. Do not edit.\n")
    with open(args.target, "w", encoding="ascii") as handle:
        handle.write(header + new_text)
    print(f"macro_abstract: {moved} supply rails moved to x = {west_end:.3f} um in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
