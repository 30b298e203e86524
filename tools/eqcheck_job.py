#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck job file for a netlist against its RTL
# ============================================================================
#
# The job folder holds in/ref.v and in/ref.v.boxes (gatesyn ref, scan outputs
# removed), in/netlist.v and in/hints. This writes in/net.v, a copy of the
# netlist whose scan outputs are plain wires, and job.yaml beside in/.

import argparse
import pathlib
import re


def strip_scan_outputs(text, top):
    """Turn the top module's scan_out port into a wire."""
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if start is None:
        raise SystemExit("eqcheck_job: module %s not found in the netlist" % top)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header = body[:header_end]
    header, removed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header)
    if removed != 1:
        raise SystemExit("eqcheck_job: scan_out is not in the port list of %s" % top)

    # Where the netlist declares the port's wire as well, the output line goes.
    rest = body[header_end:]
    output = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?scan_out\s*;\s*$", re.M)
    found = output.search(rest)
    if found is None:
        raise SystemExit("eqcheck_job: no output declaration of scan_out in %s" % top)
    if re.search(r"^\s*wire\s+(\[[^\]]+\]\s*)?scan_out\s*;", rest, re.M):
        replacement = "\n"
    else:
        replacement = "  wire %sscan_out;\n" % (found.group(1) or "")
    rest = rest[:found.start()] + replacement + rest[found.end():]

    return text[:start.start()] + header + rest + text[end:]


def quoted(words):
    return "[" + ", ".join("'%s'" % word for word in words) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("top")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    netlist = (work / "in" / "netlist.v").read_text()
    (work / "in" / "net.v").write_text(strip_scan_outputs(netlist, args.top))

    # Where the reference holds values that the RTL leaves open, an x of the
    # reference may take any value that serves.
    findings = work / "in" / "findings.txt"
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    seen = set()
    if findings.exists():
        seen = {line.split()[0] for line in findings.read_text().splitlines() if line.split()}
    golden_x = "dont_care" if seen & open_kinds else "free"
    if golden_x == "dont_care":
        print("eqcheck_job: golden_x dont_care, for findings %s" % ", ".join(sorted(seen & open_kinds)))

    # Several clocks: control_rule is off, so glitches and crossings are left
    # to sign-off's crossings check. scan_en is held at its functional value.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/hints']",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
