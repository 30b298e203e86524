#!/usr/bin/env python3
# ============================================================================
# size.py : cells and nets that an ECO changed
# ============================================================================

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Components as name -> (master, place) and nets as name -> digest of
    their routing, from a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else None
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text_of = " ".join(statement)
            statement = []
            if not text_of.startswith("-"):
                continue
            fields = text_of.split()
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_of)
                components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
            else:
                routing = text_of.split("+ ROUTED", 1)[1] if "+ ROUTED" in text_of else ""
                pins = " ".join(sorted(re.findall(r"\( (\S+ \S+) \)", text_of.split("+", 1)[0])))
                nets[fields[1]] = (hashlib.sha256(routing.encode()).hexdigest(), pins)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed.")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--fill", nargs="*", default=["FILLER*"], help="master patterns of fill cells")
    parser.add_argument("--report", required=True)
    parser.add_argument("--except-list", help="file for the [frozen] except names: removed cells and new registers")
    parser.add_argument("--registers", nargs="*", default=["SDF*", "DFF*"], help="master patterns of registers")
    arguments = parser.parse_args()

    fill = re.compile("|".join(p.replace("*", ".*") for p in arguments.fill))
    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)

    def is_fill(master):
        return bool(fill.fullmatch(master))

    added = sorted(n for n in final_cells if n not in start_cells)
    removed = sorted(n for n in start_cells if n not in final_cells)
    # Fill is counted apart: refilled gaps reuse the names of the start's
    # fillers for other sizes.
    kept = [n for n in final_cells if n in start_cells
            and not is_fill(final_cells[n][0]) and not is_fill(start_cells[n][0])]
    resized = sorted(n for n in kept if final_cells[n][0] != start_cells[n][0])
    moved = sorted(n for n in kept if final_cells[n][1] != start_cells[n][1])
    refilled = sum(1 for n in final_cells if n in start_cells and is_fill(final_cells[n][0])
                   and final_cells[n] != start_cells[n])
    rerouted = sorted(n for n in final_nets if n in start_nets and final_nets[n][0] != start_nets[n][0])
    repinned = sorted(n for n in final_nets if n in start_nets and final_nets[n][1] != start_nets[n][1])
    new_nets = sorted(n for n in final_nets if n not in start_nets)
    gone_nets = sorted(n for n in start_nets if n not in final_nets)

    added_logic = [n for n in added if not is_fill(final_cells[n][0])]
    removed_logic = [n for n in removed if not is_fill(start_cells[n][0])]
    rows = [
        ("cells_added", len(added_logic), "logic cells, fill aside"),
        ("cells_removed", len(removed_logic), "logic cells, fill aside"),
        ("fill_added", len(added) - len(added_logic), ""),
        ("fill_removed", len(removed) - len(removed_logic), ""),
        ("fill_changed", refilled, "fill of the start's name in another size or place"),
        ("cells_resized", len(resized), ""),
        ("cells_moved", len(moved), ""),
        ("nets_rerouted", len(rerouted), "nets of the start with other wires"),
        ("nets_repinned", len(repinned), "nets of the start with other pins"),
        ("nets_added", len(new_nets), ""),
        ("nets_removed", len(gone_nets), ""),
    ]
    with open(arguments.report, "w") as out:
        for name, count, note in rows:
            out.write(f"{name:16s} {count:8d}  {note}\n".rstrip() + "\n")
        for title, names, cells in (("added", added_logic, final_cells), ("removed", removed_logic, start_cells),
                                    ("resized", resized, final_cells), ("moved", moved, final_cells)):
            for name in names:
                out.write(f"{title}\t{name}\t{cells[name][0]}\n")
        for name in rerouted:
            out.write(f"rerouted\t{name}\n")
    if arguments.except_list:
        register = re.compile("|".join(p.replace("*", ".*") for p in arguments.registers))
        names = removed_logic + [n for n in added_logic if register.fullmatch(final_cells[n][0])]
        with open(arguments.except_list, "w") as out:
            for name in names:
                out.write(name.replace("\\", "") + "\n")
    for name, count, note in rows:
        print(f"{name:16s} {count:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
