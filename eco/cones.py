#!/usr/bin/env python3
# ============================================================================
# cones.py : changed register cones and their layout patch
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
REUSE_CANDIDATES = 8


def set_width(width):
    global WIDTH, MASK
    WIDTH = width
    MASK = (1 << width) - 1


# ---------------------------------------------------------------- Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.state_names = ()
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell.directions.setdefault(pin, match.group(1))
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1)
                    continue
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.state = match.group(1)
                    continue
                match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell.state_names = (match.group(1), match.group(2))
                    continue
                if line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    return cells


# ---------------------------------------------------------------- expressions
# Liberty functions as trees: ("var", name), ("const", 0|1), ("not", x),
# ("and", a, b), ("or", a, b), ("xor", a, b).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return disjunction()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {smt(node[1], names)} {smt(node[2], names)})"


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path, cells, registers_path):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)
        self.registers = {}
        self.polarity = {}
        self.read_registers(registers_path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = unescape(name.strip())
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{i}]" for i in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"cones: can't read statement: {statement[:80]}")
            master, name, pins = match.group(1), unescape(match.group(2).strip()), match.group(3)
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"cones: no Liberty cell {master} for {name}")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins):
                nets = split_expression(expression)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = cell.directions.get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read_registers(self, path):
        for line in open(path):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            source, _, instance, pin, polarity = fields[:5]
            self.registers[source] = (instance, pin)
            self.polarity[source] = polarity == "inverted"
        self.register_of = {instance: source for source, (instance, _) in self.registers.items()}
        for name, (master, _) in self.instances.items():
            if self.cells[master].state and name not in self.register_of:
                raise SystemExit(f"cones: flop {name} is not in the register record")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_expression(expression):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])
        return [unescape(part.strip()) for part in parts]
    return [unescape(expression)]


# ---------------------------------------------------------------- values
def pattern(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Values:
    """Random-vector values and structural hashes of a netlist's nets, with
    every register output, input port and macro output as a named leaf."""

    def __init__(self, netlist, substitute=None):
        self.netlist = netlist
        self.values = {}
        self.hashes = {}
        self.leaves = {}
        self.functions = {}
        # Register outputs that take the value of a net of another netlist:
        # net -> (other Values, other net, inverted).
        self.substitute = substitute or {}
        for source, (instance, pin) in netlist.registers.items():
            net = netlist.instances[instance][1].get(pin)
            if net is not None:
                self.leaves[net] = ("register", source, netlist.polarity[source])
        for port in netlist.inputs:
            self.leaves[port] = ("port", port, False)

    def leaf(self, net):
        if net in self.substitute and net not in self.leaves:
            return ("substitute", net, False)
        if net in self.leaves:
            return self.leaves[net]
        if net in ("1'b0", "1'b1"):
            return ("const", net, False)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, False)
        master, _ = self.netlist.instances[driver[0]]
        cell = self.netlist.cells[master]
        if cell.state or cell.clock_gate or driver[1].split("[")[0] not in cell.functions:
            return ("pin", f"{driver[0]}/{driver[1]}", False)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None and current in self.substitute:
                other, other_net, inverted = self.substitute[current]
                self.values[current] = other.value(other_net) ^ (MASK if inverted else 0)
                self.hashes[current] = hashlib.sha256(repr(("substitute", other.hash(other_net), inverted)).encode()).hexdigest()
                stack.pop()
                continue
            if leaf is not None:
                kind, name, inverted = leaf
                if kind == "const":
                    value = MASK if name == "1'b1" else 0
                else:
                    value = pattern(name) ^ (MASK if inverted else 0)
                self.values[current] = value
                self.hashes[current] = hashlib.sha256(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            function = self.functions.get(master + pin)
            if function is None:
                function = self.functions[master + pin] = parse_function(cell.functions[pin])
            inputs = variables(function)
            pending = [connections[name] for name in inputs if connections[name] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            values = {name: self.values[connections[name]] for name in inputs}
            self.values[current] = evaluate(function, values)
            self.hashes[current] = structure(function, {name: self.hashes[connections[name]] for name in inputs})
            stack.pop()
        return self.values[net]

    def hash(self, net):
        self.value(net)
        return self.hashes[net]


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    else:
        for child in node[1:]:
            if isinstance(child, tuple):
                variables(child, found)
    return found


# A buffer takes its input's hash, and a double inverter its input's, so
# that repair and sizing leave the structure as it was.
def structure(function, hashes):
    if function[0] == "var":
        return hashes[function[1]]
    if function[0] == "not" and function[1][0] == "var":
        inner = hashes[function[1][1]]
        if inner.startswith("not:"):
            return inner[4:]
        return "not:" + inner
    text = repr(rename(function, hashes))
    return hashlib.sha256(text.encode()).hexdigest()


def rename(node, hashes):
    if node[0] == "var":
        return ("var", hashes[node[1]])
    if node[0] == "const":
        return node
    return (node[0],) + tuple(rename(child, hashes) for child in node[1:])


# ---------------------------------------------------------------- endpoints
def clock_path(netlist, net):
    """The clock root port of a net, and the clock gates on the way."""
    gates = []
    for _ in range(16):
        if net in netlist.inputs:
            return net, gates
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}", gates
        master, connections = netlist.instances[driver[0]]
        cell = netlist.cells[master]
        if cell.clock_gate:
            gates.append(driver[0])
            net = connections["CLK"]
        elif len(variables(parse_function(cell.functions.get(driver[1], "0")))) == 1:
            net = connections[variables(parse_function(cell.functions[driver[1]]))[0]]
        else:
            return f"logic:{driver[0]}", gates
    raise SystemExit(f"cones: clock path of {net} too deep")


class Endpoints:
    """Next-state functions of registers, with their clock gates folded in,
    and the values at output ports and macro inputs."""

    def __init__(self, netlist, substitute=None):
        self.netlist = netlist
        self.values = Values(netlist, substitute)
        self.registers = {}
        self.sinks = {}
        for source, (instance, out_pin) in netlist.registers.items():
            master, connections = netlist.instances[instance]
            cell = netlist.cells[master]
            state = parse_function(cell.state)
            inputs = {name: self.values.value(connections[name]) for name in variables(state)}
            stored = evaluate(state, inputs)
            # The output pin's value once the clock has passed.
            if cell.functions[out_pin].strip() == cell.state_names[1]:
                stored ^= MASK
            elif cell.functions[out_pin].strip() != cell.state_names[0]:
                raise SystemExit(f"cones: {master}/{out_pin} is no plain flop output")
            following = stored ^ (MASK if netlist.polarity[source] else 0)
            root, gates = clock_path(netlist, connections["CLK"])
            enable = MASK
            for gate in gates:
                gate_connections = netlist.instances[gate][1]
                enable &= self.values.value(gate_connections["ENA"]) | self.values.value(gate_connections["SE"])
            current = pattern(source)
            following = (enable & following) | ((enable ^ MASK) & current)
            structure_key = (self.values.hash(connections["D"]),
                             tuple(sorted(self.values.hash(netlist.instances[g][1]["ENA"]) for g in gates)))
            self.registers[source] = {
                "value": following, "root": root, "gates": gates, "structure": structure_key,
                "instance": instance, "master": master, "d": connections["D"],
            }
        for port in netlist.outputs:
            self.sinks[("port", port)] = port
        for instance, (master, connections) in netlist.instances.items():
            cell = netlist.cells[master]
            if cell.functions or cell.state or cell.clock_gate:
                continue
            for pin, net in connections.items():
                if cell.directions.get(pin.split("[")[0]) == "input" and net is not None:
                    self.sinks[("pin", f"{instance}/{pin}")] = net

    def sink(self, key):
        net = self.sinks[key]
        return self.values.value(net), self.values.hash(net)


# ---------------------------------------------------------------- proof
def prove(pairs, old, new):
    """Proves each pair of nets (old, new) equal; returns the pairs that
    differ. Leaves are shared variables by name."""
    if not pairs:
        return []
    lines = ["(set-option :produce-models false)"]
    declared = set()
    defined = {}

    def name_of(values, prefix, net):
        key = (prefix, net)
        if key in defined:
            return defined[key]
        # Inputs before the nets that they drive.
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if (prefix, current) in defined or current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if values.leaf(current) is None:
                instance, pin = values.netlist.driver[current]
                connections = values.netlist.instances[instance][1]
                function = values.functions[values.netlist.instances[instance][0] + pin]
                stack.extend((connections[v], False) for v in variables(function))
        for current in order:
            if (prefix, current) in defined:
                continue
            leaf = values.leaf(current)
            if leaf is not None and current in values.substitute:
                other, other_net, inverted = values.substitute[current]
                other_symbol = name_of(other, "b", other_net)
                symbol = f"{prefix}{len(defined)}"
                lines.append(f"(define-fun {symbol} () Bool {'(not ' + other_symbol + ')' if inverted else other_symbol})")
                defined[(prefix, current)] = symbol
                continue
            symbol = f"{prefix}{len(defined)}"
            if leaf is not None:
                kind, leaf_name, inverted = leaf
                if kind == "const":
                    expression = "true" if leaf_name == "1'b1" else "false"
                else:
                    variable = "v" + hashlib.sha256(leaf_name.encode()).hexdigest()[:16]
                    if variable not in declared:
                        declared.add(variable)
                        lines.append(f"(declare-fun {variable} () Bool)")
                    expression = f"(not {variable})" if inverted else variable
            else:
                instance, pin = values.netlist.driver[current]
                master, connections = values.netlist.instances[instance]
                function = values.functions[master + pin]
                names = {v: defined[(prefix, connections[v])] for v in variables(function)}
                expression = smt(function, names)
            lines.append(f"(define-fun {symbol} () Bool {expression})")
            defined[(prefix, current)] = symbol
        return defined[key]

    checks = []
    for old_net, new_net, old_invert, new_invert in pairs:
        left = name_of(old, "a", old_net)
        right = name_of(new, "b", new_net)
        left = f"(not {left})" if old_invert else left
        right = f"(not {right})" if new_invert else right
        checks.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    script = "\n".join(lines + checks) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"cones: the prover gave no answer for every cone: {result.stdout[:200]} {result.stderr[:200]}")
    return [index for index, answer in enumerate(answers) if answer == "sat"]


# ---------------------------------------------------------------- compare
def compare(old, new):
    changed, restructured, same = [], [], []
    to_prove = []
    for source, entry in new.registers.items():
        if source not in old.registers:
            continue
        before = old.registers[source]
        if before["root"] != entry["root"]:
            changed.append((source, "clock"))
        elif before["value"] != entry["value"]:
            changed.append((source, "function"))
        elif before["structure"] == entry["structure"] and len(before["gates"]) == len(entry["gates"]):
            same.append(source)
        else:
            to_prove.append(source)
    # Registers whose random values agree but whose structure differs are
    # proved; the next state, gate enable folded in, is built as a
    # multiplexer of the data and the register itself in the prover.
    differ = prove_registers(to_prove, old, new)
    for source in to_prove:
        if source in differ:
            changed.append((source, "function, proved"))
        else:
            restructured.append(source)
    sinks_changed, sinks_restructured = [], []
    sink_pairs = []
    for key in new.sinks:
        if key not in old.sinks:
            sinks_changed.append((key, "new"))
            continue
        value_old, hash_old = old.sink(key)
        value_new, hash_new = new.sink(key)
        if value_old != value_new:
            sinks_changed.append((key, "function"))
        elif hash_old != hash_new:
            sink_pairs.append((old.sinks[key], new.sinks[key], False, False, key))
    differ_sinks = prove([p[:4] for p in sink_pairs], old.values, new.values)
    for index, pair in enumerate(sink_pairs):
        if index in differ_sinks:
            sinks_changed.append((pair[4], "function, proved"))
        else:
            sinks_restructured.append(pair[4])
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    return {
        "changed": sorted(changed), "restructured": sorted(restructured), "same": len(same),
        "added": added, "removed": removed,
        "sinks_changed": sorted(sinks_changed), "sinks_restructured": sorted(sinks_restructured),
    }


def prove_registers(sources, old, new):
    """Registers whose next state, enables folded in, differs by proof."""
    if not sources:
        return set()
    differ = set()
    # Data and every gate enable are proved one by one where the two sides
    # have the same number of gates; otherwise the register counts as
    # changed, which costs only a needless patch.
    pairs, owners = [], []
    for source in sources:
        before, after = old.registers[source], new.registers[source]
        if len(before["gates"]) != len(after["gates"]) or len(after["gates"]) > 1:
            differ.add(source)
            continue
        invert_old = old.netlist.polarity[source]
        invert_new = new.netlist.polarity[source]
        pairs.append((before["d"], after["d"], invert_old, invert_new))
        owners.append(source)
        if after["gates"]:
            pairs.append((old.netlist.instances[before["gates"][0]][1]["ENA"],
                          new.netlist.instances[after["gates"][0]][1]["ENA"], False, False))
            owners.append(source)
    for index in prove(pairs, old.values, new.values):
        differ.add(owners[index])
    return differ


# ---------------------------------------------------------------- patch
class Patch:
    """Cells and nets of the new cones, written as lines for the layout
    script: new registers, cells, nets, leaves, connections and targets."""

    def __init__(self, prefix, old, new, cells):
        self.prefix = prefix
        self.old = old
        self.new = new
        self.cells = cells
        self.lines = []
        self.copied = {}
        self.nets = {}
        self.gates = {}
        self.reuse = {}
        self.substituted = 0

    def name(self, text):
        return self.prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")

    def net(self, new_net):
        """The patch's name for a net of the new netlist, copying its cone."""
        if new_net in self.nets:
            return self.nets[new_net]
        values = self.new.values
        leaf = values.leaf(new_net)
        if leaf is not None:
            identifier = self.leaf(leaf)
            self.nets[new_net] = identifier
            return identifier
        if new_net in self.reuse:
            old_net, inverted = self.reuse[new_net]
            identifier = self.name("reuse_" + old_net)
            if inverted:
                self.lines.append(f"leaf\t{identifier}_raw\tnet\t{old_net}")
                cell_name = self.name("invert_" + old_net)
                self.lines += [f"net\t{identifier}", f"cell\t{cell_name}\tINVx1_ASAP7_75t_R",
                               f"connect\t{cell_name}\tA\t{identifier}_raw",
                               f"connect\t{cell_name}\tY\t{identifier}"]
            else:
                self.lines.append(f"leaf\t{identifier}\tnet\t{old_net}")
            self.nets[new_net] = identifier
            return identifier
        instance, pin = self.new.netlist.driver[new_net]
        master, connections = self.new.netlist.instances[instance]
        identifier = self.name("net_" + new_net)
        self.nets[new_net] = identifier
        self.lines.append(f"net\t{identifier}")
        if instance not in self.copied:
            cell_name = self.name(instance)
            self.copied[instance] = cell_name
            self.lines.append(f"cell\t{cell_name}\t{master}")
            cell = self.cells[master]
            for other_pin, other_net in connections.items():
                if other_net is None:
                    continue
                if cell.directions.get(other_pin) == "output":
                    if other_pin != pin:
                        continue
                    self.lines.append(f"connect\t{cell_name}\t{other_pin}\t{identifier}")
                else:
                    self.lines.append(f"connect\t{cell_name}\t{other_pin}\t{self.net(other_net)}")
        else:
            self.lines.append(f"connect\t{self.copied[instance]}\t{pin}\t{identifier}")
        return identifier

    def leaf(self, leaf):
        kind, name, inverted = leaf
        if kind == "register":
            key = ("register", name)
            if key in self.nets:
                return self.nets[key]
            identifier = self.name("leaf_" + name)
            old_inverted = self.old.netlist.polarity.get(name, inverted)
            instance = self.old.netlist.registers[name][0] if name in self.old.netlist.registers \
                else self.new.netlist.registers[name][0]
            pin = self.new.netlist.registers[name][1]
            if old_inverted == inverted or name not in self.old.netlist.registers:
                self.lines.append(f"leaf\t{identifier}\tregister\t{instance}\t{pin}")
            else:
                raw = identifier + "_raw"
                self.lines.append(f"leaf\t{raw}\tregister\t{instance}\t{pin}")
                self.lines.append(f"net\t{identifier}")
                cell_name = self.name("invert_" + name)
                self.lines.append(f"cell\t{cell_name}\tINVx1_ASAP7_75t_R")
                self.lines.append(f"connect\t{cell_name}\tA\t{raw}")
                self.lines.append(f"connect\t{cell_name}\tY\t{identifier}")
            self.nets[key] = identifier
            return identifier
        if kind == "port":
            key = ("port", name)
            if key not in self.nets:
                identifier = self.name("leaf_" + name)
                self.lines.append(f"leaf\t{identifier}\tport\t{name}")
                self.nets[key] = identifier
            return self.nets[key]
        if kind == "pin":
            key = ("pin", name)
            if key not in self.nets:
                identifier = self.name("leaf_" + name)
                instance, pin = name.rsplit("/", 1)
                self.lines.append(f"leaf\t{identifier}\tpin\t{instance}\t{pin}")
                self.nets[key] = identifier
            return self.nets[key]
        if kind == "const":
            key = ("const", name)
            if key not in self.nets:
                identifier = self.name("tie_" + ("high" if name == "1'b1" else "low"))
                cell_name = identifier
                master = "TIEHIx1_ASAP7_75t_R" if name == "1'b1" else "TIELOx1_ASAP7_75t_R"
                self.lines.append(f"net\t{identifier}")
                self.lines.append(f"cell\t{cell_name}_cell\t{master}")
                self.lines.append(f"connect\t{cell_name}_cell\t{'H' if name == chr(49) else 'L'}\t{identifier}")
                self.nets[key] = identifier
            return self.nets[key]
        raise SystemExit(f"cones: leaf {leaf} can't be copied")


def register_target(patch, source, old, new):
    """Lines that drive an old register's data pin with its new next state."""
    before, after = old.registers[source], new.registers[source]
    if before["gates"] and not after["gates"]:
        raise SystemExit(f"cones: {source} loses its clock gate, which the patch does not build")
    if after["gates"] and before["gates"]:
        # A changed enable goes to the layout's own gate, which must then
        # serve only registers that take that same enable.
        old_enable = old.values.value(old.netlist.instances[before["gates"][0]][1]["ENA"])
        new_enable = new.values.value(new.netlist.instances[after["gates"][0]][1]["ENA"])
        if old_enable != new_enable:
            patch.gates.setdefault(before["gates"][0], []).append((source, after["gates"][0], new_enable))
    d_net = patch.net(after["d"])
    invert = old.netlist.polarity[source] != new.netlist.polarity[source]
    if after["gates"] and not before["gates"]:
        # The new gate's enable becomes a multiplexer in front of the data
        # pin, with the register's own output as the held value.
        enable = patch.net(new.netlist.instances[after["gates"][0]][1]["ENA"])
        held = patch.leaf(("register", source, old.netlist.polarity[source]))
        name = patch.name("hold_" + source)
        patch.lines += [f"net\t{name}_enable_n", f"net\t{name}_held", f"net\t{name}_data",
                        f"cell\t{name}_enable_inverter\tINVx1_ASAP7_75t_R",
                        f"connect\t{name}_enable_inverter\tA\t{enable}",
                        f"connect\t{name}_enable_inverter\tY\t{name}_enable_n",
                        f"cell\t{name}_held_inverter\tINVx1_ASAP7_75t_R",
                        f"connect\t{name}_held_inverter\tA\t{held}",
                        f"connect\t{name}_held_inverter\tY\t{name}_held",
                        f"cell\t{name}_select\tAO22x1_ASAP7_75t_R",
                        f"connect\t{name}_select\tA1\t{enable}",
                        f"connect\t{name}_select\tA2\t{d_net}",
                        f"connect\t{name}_select\tB1\t{name}_enable_n",
                        f"connect\t{name}_select\tB2\t{name}_held",
                        f"connect\t{name}_select\tY\t{name}_data"]
        d_net = f"{name}_data"
    if invert:
        name = patch.name("invert_d_" + source)
        patch.lines += [f"net\t{name}", f"cell\t{name}_cell\tINVx1_ASAP7_75t_R",
                        f"connect\t{name}_cell\tA\t{d_net}", f"connect\t{name}_cell\tY\t{name}"]
        d_net = name
    patch.lines.append(f"target\tregister\t{before['instance']}\tD\t{d_net}")


def cone_nets(new, nets):
    """Every net of the new netlist in the cones of these nets, leaves aside."""
    found = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in found or new.values.leaf(net) is not None:
            continue
        found.add(net)
        instance, _ = new.netlist.driver[net]
        for pin, other in new.netlist.instances[instance][1].items():
            cell = new.netlist.cells[new.netlist.instances[instance][0]]
            if other is not None and cell.directions.get(pin.split("[")[0]) != "output":
                work.append(other)
    return found


class Support:
    """The leaves that each net of a netlist reads, by name."""

    def __init__(self, values):
        self.values = values
        self.found = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.found:
                stack.pop()
                continue
            leaf = self.values.leaf(current)
            if leaf is not None:
                self.found[current] = frozenset([leaf[:2]]) if leaf[0] != "const" else frozenset()
                stack.pop()
                continue
            instance, pin = self.values.netlist.driver[current]
            master, connections = self.values.netlist.instances[instance]
            inputs = [connections[name] for name in variables(parse_function(self.values.netlist.cells[master].functions[pin]))]
            pending = [other for other in inputs if other not in self.found]
            if pending:
                stack.extend(pending)
                continue
            self.found[current] = frozenset().union(*(self.found[other] for other in inputs))
            stack.pop()
        return self.found[net]


def find_reuse(old, new, nets, available, candidates=REUSE_CANDIDATES):
    """Nets of the start that compute a net of the new cones, or its
    complement, proved equal; the patch then taps them instead of copying
    their cones. Random values of nets that are seldom 1 or seldom 0, such
    as terms of an address decode, are shared by many nets, so up to
    `candidates` nets of each value are put to the prover, in the order of
    the start's netlist, nets that read the same leaves first, and the first
    that proves equal is taken."""
    old_support, new_support = Support(old.values), Support(new.values)
    by_value, by_support = {}, {}
    for net, value in list(old.values.values.items()):
        if net in available and old.values.leaf(net) is None:
            if old.values.substitute and any(leaf[0] == "substitute" for leaf in old_support.of(net)):
                # A net behind a substituted one would feed the substitute
                # its own value back: a loop.
                continue
            if value in (0, MASK):
                # No vector told such a net from a constant, as in a decode
                # of many address bits: it is a candidate only for nets
                # that read the same leaves.
                by_support.setdefault((value, old_support.of(net)), []).append(net)
            else:
                by_value.setdefault(value, []).append(net)
    pairs, keys = [], []
    for net in sorted(cone_nets(new, nets)):
        value = new.values.value(net)
        if value in (0, MASK):
            leaves = new_support.of(net)
            if not leaves:
                continue
            found = [(candidate, False) for candidate in by_support.get((value, leaves), [])] + \
                    [(candidate, True) for candidate in by_support.get((value ^ MASK, leaves), [])]
        else:
            found = [(candidate, False) for candidate in by_value.get(value, [])] + \
                    [(candidate, True) for candidate in by_value.get(value ^ MASK, [])]
        if len(found) > candidates:
            # Nets that read the same leaves first.
            leaves = new_support.of(net)
            found.sort(key=lambda entry: len(leaves ^ old_support.of(entry[0])))
        for candidate, inverted in found[:candidates]:
            pairs.append((candidate, net, inverted, False))
            keys.append((net, candidate, inverted))
    differ = set(prove(pairs, old.values, new.values))
    reuse = {}
    for index, (net, candidate, inverted) in enumerate(keys):
        if index not in differ and net not in reuse:
            reuse[net] = (candidate, inverted)
    return reuse


class LayoutNets:
    """Pins on each net of the layout netlist, as (instance, pin, master)."""

    def __init__(self, path):
        self.pins = defaultdict(list)
        text = open(path).read()
        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(([^;]*?)\);", text, re.M | re.S):
            master, instance = match.group(1), unescape(match.group(2))
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", match.group(3)):
                nets = split_expression(expression)
                if len(nets) == 1 and nets[0] is not None:
                    self.pins[nets[0]].append((instance, pin, master))

    def scan_only(self, instance, master, depth=0):
        """A buffer of the scan path: its output reaches scan inputs alone."""
        if not re.match(r"(BUF|HB)", master) or depth > 8:
            return False
        outputs = [net for net, pins in self.pins.items() if (instance, "Y", master) in pins]
        if len(outputs) != 1:
            return False
        loads = [entry for entry in self.pins[outputs[0]] if entry[0] != instance]
        return bool(loads) and all(pin == "SI" or self.scan_only(load, load_master, depth + 1)
                                   for load, pin, load_master in loads)

    def loads(self, net, skip_instance):
        """Input pins on a net, but for the driver and for scan inputs and
        scan path buffers, which stay on the chain."""
        found = []
        for instance, pin, master in self.pins.get(net, []):
            if instance == skip_instance or pin in ("Y", "QN", "Q") or pin == "SI":
                continue
            if self.scan_only(instance, master):
                continue
            found.append((instance, pin))
        if not found:
            raise SystemExit(f"cones: net {net} has no load in the layout netlist")
        return found


def substitute_targets(patch, substitutions, layout):
    """Every load of a substituted register's output or net takes the new
    net, or its complement."""
    for old_net, instance, new_net, inverted in substitutions:
        identifier = patch.net(new_net)
        if inverted:
            name = patch.name("invert_substitute_" + old_net)
            patch.lines += [f"net\t{name}", f"cell\t{name}_cell\tINVx1_ASAP7_75t_R",
                            f"connect\t{name}_cell\tA\t{identifier}", f"connect\t{name}_cell\tY\t{name}"]
            identifier = name
        loads = layout.loads(old_net, instance)
        for load, load_pin in loads:
            patch.lines.append(f"target\tpin\t{load}\t{load_pin}\t{identifier}")
        patch.substituted += len(loads)


def read_layout_nets(path):
    nets = set()
    text = open(path).read()
    for declaration in re.findall(r"^\s*wire\s+([^;]*);", text, re.M):
        for name in re.findall(r"\\\S+|[^\s,]+", declaration):
            nets.add(unescape(name).replace("\\", ""))
    return nets


def gate_targets(patch, old, new):
    """Lines that move each changed clock gate of the layout to its new
    enable, once every register behind it is known to take that enable."""
    for gate, members in sorted(patch.gates.items()):
        behind = sorted(source for source, entry in old.registers.items() if gate in entry["gates"])
        moved = sorted(source for source, _, _ in members)
        if behind != moved:
            missing = sorted(set(behind) - set(moved))
            raise SystemExit(f"cones: gate {gate} changes its enable for {len(moved)} of its {len(behind)} registers, "
                             f"not for {missing[:4]}")
        if len({value for _, _, value in members}) != 1:
            raise SystemExit(f"cones: the registers behind gate {gate} take different enables")
        new_gate = members[0][1]
        enable = patch.net(new.netlist.instances[new_gate][1]["ENA"])
        patch.lines.append(f"target\tpin\t{gate}\tENA\t{enable}")


def new_register(patch, source, new):
    entry = new.registers[source]
    if entry["gates"]:
        raise SystemExit(f"cones: new register {source} is behind a clock gate, which the patch does not build")
    patch.lines.insert(0, f"register\t{entry['instance']}\t{entry['master']}\t{entry['root']}")
    d_net = patch.net(entry["d"])
    patch.lines.append(f"target\tregister\t{entry['instance']}\tD\t{d_net}")


def sink_target(patch, key, new):
    kind, name = key
    net = patch.net(new.sinks[key])
    if kind == "port":
        patch.lines.append(f"target\tport\t{name}\t-\t{net}")
    else:
        instance, pin = name.rsplit("/", 1)
        patch.lines.append(f"target\tpin\t{instance}\t{pin}\t{net}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Compare register cones of two netlists and write the patch.")
    parser.add_argument("--old", required=True, help="netlist of the layout's start")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bring", default="", help="registers to bring over (patterns), default all changed")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--layout-netlist", help="netlist of the start layout, whose nets the patch may tap")
    parser.add_argument("--vectors", type=int, default=WIDTH, help="random input vectors per leaf")
    parser.add_argument("--substitute", nargs="*", default=[],
                        help="OLD=NEW: the loads of the start's register OLD, or of its net net:NAME, take the "
                             "new netlist's net NEW (~NEW: its complement), whose value the comparison gives them")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()
    set_width(arguments.vectors)

    cells = read_liberty(arguments.liberty)
    new = Endpoints(Netlist(arguments.new, cells, arguments.new_registers))
    old_netlist = Netlist(arguments.old, cells, arguments.old_registers)
    substitutions, substitute = [], {}
    for entry in arguments.substitute:
        source, _, new_net = entry.partition("=")
        complement = new_net.startswith("~")
        new_net = new_net.lstrip("~")
        if new_net not in new.netlist.driver:
            raise SystemExit(f"cones: --substitute names no driven net {new_net} of the new netlist")
        if not arguments.layout_netlist:
            raise SystemExit("cones: --substitute needs --layout-netlist")
        if source.startswith("net:"):
            old_net, skip = source[4:], None
            if old_net not in old_netlist.driver:
                raise SystemExit(f"cones: --substitute names no driven net {old_net} of the start")
            inverted = complement
            skip = old_netlist.driver[old_net][0]
        else:
            if source not in old_netlist.registers:
                raise SystemExit(f"cones: --substitute names no register {source} of the start")
            instance, pin = old_netlist.registers[source]
            old_net, skip = old_netlist.instances[instance][1][pin], instance
            inverted = old_netlist.polarity[source] != complement
        substitute[old_net] = (new.values, new_net, inverted)
        substitutions.append((old_net, skip, new_net, inverted))
    old = Endpoints(old_netlist, substitute)
    result = compare(old, new)

    changed = [source for source, _ in result["changed"]]
    patterns = arguments.bring.split()
    bring = [s for s in changed if not patterns or any(fnmatch.fnmatchcase(s, p) for p in patterns)]
    for pattern_text in patterns:
        if not any(fnmatch.fnmatchcase(s, pattern_text) for s in changed + result["restructured"]):
            raise SystemExit(f"cones: {pattern_text} names no changed register")
    # A named register whose cone only looks different is brought over too.
    bring += [s for s in result["restructured"] if patterns and any(fnmatch.fnmatchcase(s, p) for p in patterns)]

    patch = Patch(arguments.prefix, old, new, cells)
    if arguments.layout_netlist:
        roots = [new.registers[source]["d"] for source in bring + result["added"]]
        roots += [new.sinks[key] for key, _ in result["sinks_changed"]]
        patch.reuse = find_reuse(old, new, roots, read_layout_nets(arguments.layout_netlist))
    for source in result["added"]:
        new_register(patch, source, new)
    for source in bring:
        register_target(patch, source, old, new)
    gate_targets(patch, old, new)
    for key, _ in result["sinks_changed"]:
        sink_target(patch, key, new)
    if substitutions:
        substitute_targets(patch, substitutions, LayoutNets(arguments.layout_netlist))
    for source in result["removed"]:
        patch.lines.append(f"remove\t{old.registers[source]['instance']}")
    with open(arguments.patch, "w") as out:
        out.write("\n".join(patch.lines) + "\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers compared    {len(new.registers)}\n")
        out.write(f"same structure        {result['same']}\n")
        out.write(f"restructured, proved  {len(result['restructured'])}\n")
        out.write(f"changed               {len(result['changed'])}\n")
        out.write(f"brought over          {len(bring)}\n")
        out.write(f"new                   {len(result['added'])}\n")
        out.write(f"removed               {len(result['removed'])}\n")
        out.write(f"sinks changed         {len(result['sinks_changed'])}\n")
        out.write(f"sinks restructured    {len(result['sinks_restructured'])}\n")
        out.write(f"patch cells           {sum(1 for line in patch.lines if line.startswith('cell'))}\n")
        tapped = sum(1 for line in patch.lines if line.split("\t")[:3][-1:] == ["net"])
        out.write(f"start nets tapped     {tapped}\n")
        out.write(f"loads substituted     {patch.substituted}\n")
        for title, entries in (("changed", [f"{s}\t{why}" for s, why in result["changed"]]),
                               ("brought", bring),
                               ("new", result["added"]), ("removed", result["removed"]),
                               ("restructured", result["restructured"]),
                               ("sink_changed", [f"{k[0]} {k[1]}\t{why}" for k, why in result["sinks_changed"]]),
                               ("sink_restructured", [f"{k[0]} {k[1]}" for k in result["sinks_restructured"]])):
            for entry in entries:
                out.write(f"{title}\t{entry}\n")
    print(open(arguments.report).read().split("changed\t")[0].rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
