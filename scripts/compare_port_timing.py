#!/usr/bin/env python3
# ============================================================================
# compare_port_timing.py : committed against standalone SDC slack
# ============================================================================

import argparse
import sys

SUMMARY = ("inputs", "outputs")


class Unread(Exception):
    pass


def read_report(path):
    """{(group, check): slack or None} and the annotation figures of a report."""
    slacks = {}
    annotation = {}
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3 and words[0] == "annotation":
            annotation[words[1]] = int(words[2])
        elif len(words) == 5 and words[0] == "slack" and words[2] in ("setup", "hold"):
            slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        else:
            raise Unread(f"{path}:{number}: unread line: {line}")
    if not slacks:
        raise Unread(f"{path}: no slack")
    if set(annotation) != {"unannotated_drivers", "partially_annotated_drivers"}:
        raise Unread(f"{path}: no annotation figures")
    return slacks, annotation


def differences(reference, candidate):
    """Each group and check with its two slacks and their difference; None
    where only one side times the group."""
    rows = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            rows.append((key, reference.get(key), candidate.get(key), None))
            continue
        first, second = reference[key], candidate[key]
        if first is None and second is None:
            rows.append((key, None, None, 0.0))
        elif first is None or second is None:
            rows.append((key, first, second, None))
        else:
            rows.append((key, first, second, second - first))
    return rows


def number(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("RUN", "COMMITTED", "STANDALONE"),
                        help="a run's reports in the same timer; differences over the limit fail")
    parser.add_argument("--other", nargs=3, action="append", default=[], metavar=("RUN", "LABEL", "REPORT"),
                        help="a report of another timer, compared with the run's committed report and listed only")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference that passes, in ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if not arguments.pair:
        print("compare_port_timing: no run to compare", file=sys.stderr)
        return 1

    lines = []
    failures = []
    summary = []
    committed = {}
    try:
        for run, reference_path, candidate_path in arguments.pair:
            reference, reference_notes = read_report(reference_path)
            candidate, candidate_notes = read_report(candidate_path)
            committed[run] = reference
            for label, notes in (("committed", reference_notes), ("standalone", candidate_notes)):
                if notes["unannotated_drivers"] or notes["partially_annotated_drivers"]:
                    failures.append(f"{run} {label}: drivers without parasitics {notes}")
            rows = differences(reference, candidate)
            largest = 0.0
            for key, first, second, difference in rows:
                if difference is None:
                    failures.append(f"{run} {key[0]} {key[1]}: timed on one side only "
                                    f"(committed {number(first)}, standalone {number(second)})")
                elif abs(difference) > arguments.limit:
                    failures.append(f"{run} {key[0]} {key[1]}: committed {first:.3f}, "
                                    f"standalone {second:.3f}, difference {difference:+.3f} ps")
                if difference is not None:
                    largest = max(largest, abs(difference))
            for key, first, second, difference in rows:
                if key[0].startswith("clock.") or key[0] in SUMMARY:
                    summary.append((run, key[0], key[1], first, second))
            lines.append(f"{run:32s} groups {len(rows) // 2:4d}  largest difference {largest:.3f} ps")

        other_lines = []
        for run, label, path in arguments.other:
            if run not in committed:
                raise Unread(f"--other {run}: no --pair of that run")
            candidate, notes = read_report(path)
            rows = differences(committed[run], candidate)
            apart = [row for row in rows if row[3] is None or abs(row[3]) > arguments.limit]
            other_lines.append(f"{run:32s} {label:20s} groups {len(rows) // 2:4d}  "
                               f"apart by over {arguments.limit:g} ps: {len(apart)}")
            for key, first, second, difference in apart:
                shown = "one side only" if difference is None else f"{difference:+.1f} ps"
                other_lines.append(f"    {key[0]:30s} {key[1]:5s} committed {number(first):>8s}  "
                                   f"{label} {number(second):>8s}  {shown}")
    except Unread as error:
        print(f"compare_port_timing: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as channel:
        channel.write("Worst slack (ps), committed SDC against standalone SDC, same timer\n\n")
        channel.write(f"{'run':32s} {'group':20s} {'check':5s} {'committed':>10s} {'standalone':>10s}\n")
        for run, group, check, first, second in summary:
            channel.write(f"{run:32s} {group:20s} {check:5s} {number(first):>10s} {number(second):>10s}\n")
        channel.write("\nEvery group, port groups included\n\n")
        channel.write("\n".join(lines) + "\n")
        if other_lines:
            channel.write("\nOther timers against the committed SDC in the place-and-route tool's timer\n\n")
            channel.write("\n".join(other_lines) + "\n")
        channel.write(f"\nDifferences over {arguments.limit:g} ps: {len(failures)}\n")
        for failure in failures:
            channel.write(f"FAIL {failure}\n")
        channel.write("PASS\n" if not failures else "FAIL\n")
    with open(arguments.report) as channel:
        sys.stdout.write(channel.read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
