#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : chain trace and cell models for the shift simulation
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
GATE = re.compile(r"^(N?)AND\d")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------- cell models
def write_cells(model_dir, out, clock_to_q):
    """Run-time copy of the kit's RVT models, repeated for every Vt suffix.

    The netlist runs without delays, so a flop behind a deeper clock branch
    than the flop that feeds it can take the new value in the same edge in a
    simulator that settles clock and data together. Each flop's output is
    delayed by clock_to_q, so that the shift does not depend on that order.
    """
    primitives = {}
    modules = {}
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not any(FLOP.match(name) for name in modules):
        raise TraceError(f"no scan flop model in {model_dir}")
    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    for body in modules.values():
        if "altos_dff" in body:
            body, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #{clock_to_q} (\1, \2);", body)
            if count != 1:
                raise TraceError(f"flop model without its output buffer: {body.split()[1]}")
        for suffix in ("R", "L", "SL"):
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    Path(out).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bits of a net or port named without an index, most significant first."""
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def read_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        if words[position] == "{":
            position += 1
            bits = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                bits.extend(expression(module))
            position += 1
            return bits
        name = words[position]
        position += 1
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        if "'" in name:
            return [name]
        return module.bits(name)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        position += 2
        while words[position] != ";":
            if words[position] not in "(),":
                module.ports.append(words[position])
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        if width:
                            module.width[words[position]] = width
                        if word != "wire":
                            module.direction[words[position]] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                position += 1
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                master, name = word, words[position + 1]
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        position += 3
                        pins[pin] = [] if words[position] == ")" else expression(module)
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances[name] = (master, pins)
        position += 1
    return modules


# ---------------------------------------------------------------- chains
class Tracer:
    def __init__(self, modules, top, scan_out, shift_ports):
        self.modules = modules
        self.scan_out = scan_out
        self.top = modules[top]
        self.loads = {}
        self.drivers = {}
        self.copies = {}
        self.shift_high = {}
        for name, module in modules.items():
            loads = {}
            drivers = {}
            for instance, (master, pins) in module.instances.items():
                child = modules.get(master)
                for pin, bits in pins.items():
                    if child:
                        pin_bits = child.bits(pin)
                        inputs = child.direction.get(pin) == "input"
                    else:
                        pin_bits = [pin]
                        inputs = pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
                    for pin_bit, net in zip(pin_bits, bits):
                        if inputs:
                            loads.setdefault(net, []).append((instance, pin_bit))
                        else:
                            drivers[net] = (instance, pin_bit)
            self.loads[name] = loads
            self.drivers[name] = drivers
            self.copies[name] = {}
            for target, source in module.aliases.items():
                self.copies[name].setdefault(source, []).append(target)

            # Nets that shift holds high: the scan enable and test mode
            # ports and their buffered copies.
            high = set()
            frontier = [port for port in shift_ports if port in module.direction]
            while frontier:
                net = frontier.pop()
                if net in high:
                    continue
                high.add(net)
                frontier.extend(self.copies[name].get(net, []))
                for instance, pin in loads.get(net, []):
                    master, pins = module.instances[instance]
                    if BUFFER.match(master) and "Y" in pins:
                        frontier.extend(pins["Y"])
            self.shift_high[name] = high

    def next_element(self, module, net, parity, depth=32):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        if re.sub(r"\[\d+\]$", "", net) == self.scan_out and module.direction.get(self.scan_out) == "output":
            found.append(("port", net, parity))
        for copy in self.copies[module.name].get(net, []):
            found.extend(self.next_element(module, copy, parity, depth - 1))
        for instance, pin in self.loads[module.name].get(net, []):
            master, pins = module.instances[instance]
            if master in self.modules and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), parity))
            elif FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, parity))
            elif depth > 0 and (BUFFER.match(master) or INVERTER.match(master) or self.passes(module, master, pins, pin)):
                output = pins.get("Y")
                inverts = bool(INVERTER.match(master)) or master.startswith("NAND")
                if output:
                    found.extend(self.next_element(module, output[0], parity ^ inverts, depth - 1))
        return found

    def passes(self, module, master, pins, pin):
        """True for an AND or NAND gate whose other inputs shift holds high."""
        if not GATE.match(master):
            return False
        others = [bits[0] for other, bits in pins.items() if other not in (pin, "Y") and bits]
        return bool(others) and all(net in self.shift_high[module.name] for net in others)

    def segment(self, module, start_net):
        """Flops from a net to a scan output port or a partition's scan input."""
        flops = []
        parity = False
        net = start_net
        while True:
            found = self.next_element(module, net, parity)
            if len(found) != 1:
                where = flops[-1] if flops else start_net
                raise TraceError(f"{module.name}: after {where}, the chain reaches {len(found)} elements "
                                 f"({', '.join(str(item[1]) for item in found[:3])})")
            kind, item, parity = found[0]
            if kind != "flop":
                return flops, parity, kind, item
            flops.append(item)
            parity = not parity
            net = module.instances[item][1]["QN"][0]
            if len(flops) > 100000:
                raise TraceError(f"{module.name}: the chain from {start_net} loops")

    def chain(self, index, scan_in, scan_out):
        """One chain of the level, through any partition segment on its way."""
        flops, parity, kind, item = self.segment(self.top, f"{scan_in}[{index}]")
        top_flops = list(flops)
        parts = []
        if kind == "partition":
            instance, pin = item
            master, pins = self.top.instances[instance]
            partition = self.modules[master]
            segment = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner, inner_parity, inner_kind, inner_item = self.segment(partition, pin)
            if inner_kind != "port" or inner_item != f"{scan_out}[{segment}]":
                raise TraceError(f"{instance} segment {segment} ends on {inner_item}")
            parts.append((f"{instance}:{segment}", len(inner), inner[:1] + inner[-1:]))
            parity ^= inner_parity
            out_bits = partition.bits(scan_out)
            out_net = pins[scan_out][out_bits.index(inner_item)]
            flops, more_parity, kind, item = self.segment(self.top, out_net)
            top_flops.extend(flops)
            parity ^= more_parity
        if kind != "port" or item != f"{scan_out}[{index}]":
            raise TraceError(f"chain {index} ends on {item}, not {scan_out}[{index}]")
        # The top's flops of a chain form one stitched segment, whether they
        # lie ahead of the partition's segment or after it.
        parts.insert(0, (self.top.name, len(top_flops), top_flops[:1] + top_flops[-1:]))
        total = sum(length for _, length, _ in parts)
        return total, parity, parts


def read_record(path):
    """Segment lengths and end flops as the stitching stage recorded them."""
    segments = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 4 and words[0].isdigit():
            segments[int(words[0])] = (int(words[1]), words[2].replace("\\", ""), words[3].replace("\\", ""))
    if not segments:
        raise TraceError(f"no segment in {path}")
    return segments


# ---------------------------------------------------------------- bench setup
def write_setup(arguments, modules, chains):
    top = modules[arguments.top]
    description = json.loads(Path(arguments.design).read_text())
    clocks = {entry["port"] for entry in description["clocks"]}
    resets = ([description["reset"]] if "reset" in description else []) + description.get("more_resets", [])
    idle = {entry["port"]: "1'b1" if entry["active"] == "low" else "1'b0" for entry in resets}
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        if port in clocks:
            value = "scan_clk"
        elif port in (arguments.scan_enable, arguments.test_mode):
            value = "1'b1"
        elif port == arguments.scan_in:
            value = "chain_in"
        elif port == arguments.scan_out:
            value = "chain_out"
        elif direction == "input":
            value = idle.get(port, "'0")
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    if not any(port in clocks for port in top.ports):
        raise TraceError(f"{arguments.design} names no clock port of {arguments.top}")

    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(str(int(parity)) for _, parity in chains)
    text = [
        f'localparam string LEVEL = "{arguments.top}";',
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{inversions}}};",
        f"localparam int LONGEST = {max(length for length, _ in chains)};",
        "logic [CHAINS-1:0] chain_in;",
        "logic [CHAINS-1:0] chain_out;",
        f"{arguments.top} dut (",
        ",\n".join(connections),
        ");",
    ]
    Path(arguments.setup).write_text("\n".join(text) + "\n")


def prepare(arguments):
    modules = {}
    for netlist in [arguments.netlist] + ([arguments.partition_netlist] if arguments.partition_netlist else []):
        for name, module in read_netlist(netlist).items():
            modules.setdefault(name, module)
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top} in {arguments.netlist}")
    record = read_record(arguments.record)
    partition_record = read_record(arguments.partition_record) if arguments.partition_record else {}
    tracer = Tracer(modules, arguments.top, arguments.scan_out, (arguments.scan_enable, arguments.test_mode))
    width = len(modules[arguments.top].bits(arguments.scan_in))
    if width != len(record):
        raise TraceError(f"{width} scan inputs against {len(record)} recorded segments")

    figures = []
    chains = []
    used = set()
    groups = {}
    for index in range(width):
        total, parity, parts = tracer.chain(index, arguments.scan_in, arguments.scan_out)
        # Chain k runs through segment k mod n of the partition that serves
        # chains n(k / n) to n(k / n) + n - 1, with n segments a partition.
        if len(parts) > 1:
            instance, segment = parts[1][0].split(":")
            master = modules[arguments.top].instances[instance][0]
            segments = len(modules[master].bits(arguments.scan_in))
            if int(segment) != index % segments or groups.setdefault(index // segments, instance) != instance:
                raise TraceError(f"chain {index} runs through {instance} segment {segment}")
        expected = 0
        for part, (name, length, ends) in enumerate(parts):
            segment = index if part == 0 else int(name.split(":")[1])
            if part == 1:
                if name in used:
                    raise TraceError(f"partition segment {name} is on two chains")
                used.add(name)
            recorded = (record if part == 0 else partition_record).get(segment)
            if recorded is None:
                raise TraceError(f"segment {segment} of {name} is not recorded")
            expected += recorded[0]
            if length and ends != [recorded[1], recorded[2]]:
                raise TraceError(f"chain {index} in {name} runs from {ends[0]} to {ends[-1]}, "
                                 f"recorded {recorded[1]} to {recorded[2]}")
        route = " ".join(f"{name}={length}" for name, length, _ in parts)
        figures.append(f"FIGURE scan.{arguments.top}.chain{index}.traced_length {total} flops "
                       f"expect={expected} {route}")
        chains.append((expected, parity))
    write_setup(arguments, modules, chains)
    Path(arguments.figures).write_text("\n".join(figures) + "\n")
    print("\n".join(figures))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--models", required=True)
    cells.add_argument("--out", required=True)
    cells.add_argument("--clock-to-q", default="0.02")
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--record", required=True)
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partition-record")
    setup.add_argument("--design", required=True)
    setup.add_argument("--scan-in", default="scan_in")
    setup.add_argument("--scan-out", default="scan_out")
    setup.add_argument("--scan-enable", default="scan_en")
    setup.add_argument("--test-mode", default="test_mode")
    setup.add_argument("--setup", required=True)
    setup.add_argument("--figures", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "cells":
            write_cells(arguments.models, arguments.out, arguments.clock_to_q)
        else:
            prepare(arguments)
    except (TraceError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"scan_shift: {error!r}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
