#!/usr/bin/env python3
# ============================================================================
# port_buffers.py : the lane ports' buffers across the hierarchy
# ============================================================================
"""Check that each lane data port of the top meets its partition pin alone,
and that each of the partition's lane data ports meets one buffer alone.

Sign-off's port-buffer item sees a partition as a black box, so at the top
every lane data port, which runs 1.1 um straight to its partition's pin,
counts as a port without a buffer. This check reads both routed DEFs and
looks behind the pin: the top's net of laneN_<bus>[i] must join only that
port and u_laneN/lane_<bus>[i], and the partition's net of lane_<bus>[i]
must join only that port and one cell whose master matches a buffer
pattern.

Figures (FIGURE NAME VALUE):
  ports.gaillardia_pcs.lane_ports      lane data ports found at the top
  ports.gaillardia_pcs.not_direct      of those, nets with anything else
  ports.pcs_lane.lane_ports            lane data ports found in the partition
  ports.pcs_lane.unbuffered            of those, nets without exactly one buffer
"""

import argparse
import fnmatch
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return (components {name: master}, nets {name: [(inst, pin)]})."""
    components = {}
    nets = {}
    section = None
    current = None
    head = ""
    collecting = False
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-" and len(words) >= 3:
                components[unescape(words[1])] = words[2]
            elif section == "nets":
                if current is None:
                    if words[0] != "-" or len(words) < 2:
                        continue
                    current = unescape(words[1])
                    head = line.split(None, 2)[2] if len(words) > 2 else ""
                    collecting = True
                elif collecting:
                    head += line
                if collecting and "+" in head:
                    head = head.split("+")[0]
                    collecting = False
                if line.rstrip().endswith(";"):
                    text = head.split(";")[0]
                    nets[current] = [(unescape(a), unescape(b)) for a, b in CONNECTION.findall(text)]
                    current = None
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets read")
    return components, nets


def port_nets(nets):
    """{port: net} from the nets' PIN connections."""
    ports = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                ports[pin] = net
    return ports


def check_top(path, lanes, buses):
    _, nets = read_def(path)
    ports = port_nets(nets)
    found = 0
    faults = []
    for port, net in sorted(ports.items()):
        match = re.fullmatch(r"lane(\d+)_(" + "|".join(buses) + r")\[(\d+)\]", port)
        if not match or int(match.group(1)) not in lanes:
            continue
        found += 1
        lane, bus, bit = match.groups()
        expected = sorted([("PIN", port), (f"u_lane{lane}", f"lane_{bus}[{bit}]")])
        if sorted(nets[net]) != expected:
            faults.append(f"{port}: {nets[net]}")
    return found, faults


def check_partition(path, buses, buffers):
    components, nets = read_def(path)
    ports = port_nets(nets)
    found = 0
    faults = []
    for port, net in sorted(ports.items()):
        if not re.fullmatch(r"lane_(" + "|".join(buses) + r")\[\d+\]", port):
            continue
        found += 1
        cells = [(inst, pin) for inst, pin in nets[net] if inst != "PIN"]
        if len(cells) != 1 or len(nets[net]) != 2:
            faults.append(f"{port}: {nets[net]}")
            continue
        master = components.get(cells[0][0], "")
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in buffers):
            faults.append(f"{port}: {cells[0][0]} is a {master}")
    return found, faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--buses", nargs="+", default=["tx_data", "rx_data"])
    parser.add_argument("--buffers", nargs="+", default=["BUF*", "HB*"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)
    try:
        top_found, top_faults = check_top(args.top_def, range(args.lanes), args.buses)
        part_found, part_faults = check_partition(args.partition_def, args.buses, args.buffers)
    except (OSError, ValueError) as error:
        print(f"port_buffers: {error}", file=sys.stderr)
        return 1
    for fault in top_faults[:10]:
        print(f"top: {fault}")
    for fault in part_faults[:10]:
        print(f"partition: {fault}")
    with open(args.report, "w", encoding="ascii") as report:
        report.write(f"FIGURE ports.gaillardia_pcs.lane_ports {top_found}\n")
        report.write(f"FIGURE ports.gaillardia_pcs.not_direct {len(top_faults)}\n")
        report.write(f"FIGURE ports.pcs_lane.lane_ports {part_found}\n")
        report.write(f"FIGURE ports.pcs_lane.unbuffered {len(part_faults)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
