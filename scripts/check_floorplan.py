#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan rules
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

# Channels between partitions, from the requirements' floorplan targets.
CHANNEL_LIMIT_UM = 12.0
# Rows may fill to this share at placement, so that the clock tree and hold
# buffers still find room near their loads.
PLACED_LIMIT_PCT = 70.0
FACING_TOLERANCE_UM = 0.05
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- settings
def read_config(path):
    """Exported assignments of a make include, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tcl_groups(value):
    """Groups of a Tcl list of brace-enclosed lists."""
    groups = re.findall(r"\{([^}]*)\}", value)
    return [group.split() for group in groups] if groups else [value.split()]


# ---------------------------------------------------------------- LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
                macros[name]["tap"] = "WELLTAP" in words or "ENDCAP" in words
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "layer": "", "rect": None}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "LAYER" and pin is not None and not macros[name]["pins"][pin]["layer"]:
                macros[name]["pins"][pin]["layer"] = words[1]
            elif words[0] == "RECT" and pin is not None and macros[name]["pins"][pin]["rect"] is None:
                macros[name]["pins"][pin]["rect"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# ---------------------------------------------------------------- DEF
def statements(section):
    """Statements of a DEF section, each from '-' to ';'."""
    return [statement.split() for statement in re.findall(r"-\s+(.*?);", section, re.S)]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
                      for x, y, count, _, step, _ in rows]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[1], "location": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        components[words[0].replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        entry = {"net": None, "layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["location"] is None:
                entry["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        pins[words[0].replace("\\", "")] = entry
    design["pins"] = pins

    nets = {}
    for words in statements(section("NETS")):
        body = " ".join(words[1:]).split("+")[0]
        nets[words[0].replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", ""))
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section("SPECIALNETS")))
    design["special_layers"] = special_layers
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section("NETS")))

    blockages = []
    for words in statements(section("BLOCKAGES")):
        if words[0] != "PLACEMENT":
            continue
        numbers = [int(value) / units for value in re.findall(r"-?\d+", " ".join(words))]
        blockages.append({"soft": "SOFT" in words, "rect": tuple(numbers[-4:])})
    design["blockages"] = blockages
    return design


# ---------------------------------------------------------------- geometry
def component_box(design, macros, name):
    entry = design["components"][name]
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = entry["location"]
    return (x, y, x + width, y + height)


def pin_box(design, macros, inst, pin):
    """A block pin's shape in design coordinates (R0 blocks only)."""
    x, y = design["components"][inst]["location"]
    rect = macros[design["components"][inst]["master"]]["pins"][pin]["rect"]
    return (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ---------------------------------------------------------------- checks
class Checker:
    def __init__(self, arguments):
        self.settings = read_config(arguments.config)
        self.limits = tomllib.load(open(arguments.limits, "rb"))
        self.macros = read_lefs(arguments.lef)
        self.design = read_def(arguments.def_file)
        self.start_design = read_def(arguments.start_def) if arguments.start_def else self.design
        self.level = arguments.level
        self.results = []
        missing = {entry["master"] for design in (self.design, self.start_design)
                   for entry in design["components"].values()} - set(self.macros)
        if missing:
            raise CheckError(f"masters without LEF: {sorted(missing)[:5]}")
        self.blocks = sorted(name for name, entry in self.design["components"].items()
                             if self.macros[entry["master"]]["class"] == "BLOCK")
        self.stack = self.settings.get("FLOORPLAN_STACK_CELL", "")
        self.partitions = [name for name in self.blocks
                           if self.design["components"][name]["master"] == self.stack]

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def core_box(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows")
        row_height = 0.27
        return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
                max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + row_height)

    # ------------------------------------------------------------ utilization
    def utilization(self, design, with_taps):
        """Cell area over the rows' area, less what soft blockages cover."""
        row_height = 0.27
        usable = 0.0
        for x, y, length in design["rows"]:
            row = (x, y, x + length, y + row_height)
            covered = 0.0
            for blockage in design["blockages"]:
                box = blockage["rect"]
                width = min(row[2], box[2]) - max(row[0], box[0])
                height = min(row[3], box[3]) - max(row[1], box[1])
                if width > 0 and height > 0:
                    covered += width * height
            usable += length * row_height - covered
        cell_area = 0.0
        for entry in design["components"].values():
            master = self.macros[entry["master"]]
            if master["class"] != "BLOCK" and (with_taps or not master.get("tap")):
                width, height = master["size"]
                cell_area += width * height
        return 100.0 * cell_area / usable, usable

    def check_utilization(self):
        target = float(self.settings["FLOORPLAN_UTILIZATION"])
        start, usable = self.utilization(self.start_design, False)
        self.record("utilization", abs(start - target) <= 1.0,
                    f"start {start:.1f}% of {usable:.0f} um2 of rows without taps, target {target:.0f}%")
        placed, usable = self.utilization(self.design, True)
        self.record("placed density", placed <= PLACED_LIMIT_PCT,
                    f"{placed:.1f}% of {usable:.0f} um2 of rows with taps and repair, at most {PLACED_LIMIT_PCT:.0f}%")
        unplaced = sum(1 for entry in self.design["components"].values() if entry["location"] is None)
        self.record("placed", unplaced == 0, f"{unplaced} unplaced components")

    # ------------------------------------------------------------ keep-outs
    def check_keepouts(self):
        halo = float(self.settings.get("FLOORPLAN_HALO", "0"))
        die = self.design["die"]
        zones = []
        for name in self.blocks:
            box = component_box(self.design, self.macros, name)
            zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
            if name in self.partitions:
                zones.append((name + " east gap", (box[2], box[1], die[2], box[3])))
        intruders = []
        for name, entry in self.design["components"].items():
            if name in self.blocks or entry["location"] is None:
                continue
            box = component_box(self.design, self.macros, name)
            for zone_name, zone in zones:
                if overlaps(box, zone):
                    intruders.append(f"{name} in {zone_name}")
        self.record("keep-outs", not intruders,
                    f"{len(zones)} zones, halo {halo} um; " + ("; ".join(intruders[:3]) or "no cell inside"))

    # ------------------------------------------------------------ pin sides
    def edge_of(self, pin):
        die = self.design["die"]
        x, y = pin["location"]
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(y - die[3]) < 0.5:
            return "north"
        return "inside"

    def signal_pins(self):
        return {name: pin for name, pin in self.design["pins"].items() if pin["use"] == "SIGNAL"}

    def check_partition_pins(self):
        pins = self.signal_pins()
        faults = []
        taken = set()
        for edge, variable in (("west", "PINS_WEST"), ("east", "PINS_EAST")):
            previous_top = -1.0
            for group in tcl_groups(self.settings[variable]):
                members = [name for name in pins if name not in taken and any(
                    fnmatch.fnmatchcase(port_key(name)[0], pattern) for pattern in group)]
                taken.update(members)
                if not members:
                    faults.append(f"group {group} matches no port")
                    continue
                ys = []
                for name in members:
                    if self.edge_of(pins[name]) != edge:
                        faults.append(f"{name} on {self.edge_of(pins[name])}, not {edge}")
                    ys.append(pins[name]["location"][1])
                if min(ys) < previous_top:
                    faults.append(f"group {group} overlaps the group south of it")
                previous_top = max(ys)
        for name in pins:
            if self.edge_of(pins[name]) not in ("west", "east"):
                faults.append(f"{name} on the {self.edge_of(pins[name])} edge")
        self.record("pin sides", not faults, "; ".join(faults[:4]) or f"{len(pins)} ports on their edges, groups in order")

    def lanes(self):
        """Partition of each lane: the one beside lane<n>_tx_data[0]."""
        lanes = {}
        for name, pin in self.design["pins"].items():
            match = re.match(r"^lane(\d+)_tx_data\[0\]$", name)
            if not match:
                continue
            y = pin["location"][1]
            for partition in self.partitions:
                box = component_box(self.design, self.macros, partition)
                if box[1] <= y <= box[3]:
                    lanes[int(match.group(1))] = partition
        if sorted(lanes) != list(range(len(self.partitions))):
            raise CheckError(f"lanes found beside partitions: {sorted(lanes)}")
        return lanes

    def codeword_lane(self, bus, bit):
        if bus == self.settings["PINS_TX_CODEWORD"]:
            symbol = bit // 10
        elif bit < 400:
            symbol = 2 * (bit // 10)
        else:
            symbol = 2 * ((bit - 400) // 10) + 1
        return symbol % 4

    def check_top_pins(self):
        pins = self.signal_pins()
        lanes = self.lanes()
        faults = []
        facing = 0
        mappings = [mapping.split("=") for mapping in self.settings["PINS_FACING"].split()]
        for lane, partition in lanes.items():
            master = self.macros[self.design["components"][partition]["master"]]
            for pin_name in master["pins"]:
                base, bit = port_key(pin_name)
                for pin_base, port_base in mappings:
                    if base != pin_base:
                        continue
                    port = port_base.replace("%d", str(lane)) + (f"[{bit}]" if bit >= 0 else "")
                    if port not in pins:
                        faults.append(f"no port {port}")
                        continue
                    box = pin_box(self.design, self.macros, partition, pin_name)
                    port_y = pins[port]["location"][1]
                    if self.edge_of(pins[port]) != "east" or abs(port_y - (box[1] + box[3]) / 2) > FACING_TOLERANCE_UM \
                            or pins[port]["layer"] != master["pins"][pin_name]["layer"]:
                        faults.append(f"{port} does not face {partition}/{pin_name}")
                    facing += 1

        boxes = {lane: component_box(self.design, self.macros, name) for lane, name in lanes.items()}
        channel = float(self.settings["FLOORPLAN_CHANNEL"])
        middle = (boxes[1][1] + boxes[2][3]) / 2
        for name in tcl_groups(self.settings["PINS_EAST_MIDDLE"])[0]:
            y = pins[name]["location"][1]
            if self.edge_of(pins[name]) != "east" or not boxes[2][3] <= y <= boxes[1][1]:
                faults.append(f"{name} not between lanes 1 and 2 on the east edge")

        control = [name for name in pins for group in tcl_groups(self.settings["PINS_WEST_MIDDLE"])
                   if any(fnmatch.fnmatchcase(port_key(name)[0], pattern) for pattern in group)]
        centre_1 = (boxes[1][1] + boxes[1][3]) / 2
        centre_2 = (boxes[2][1] + boxes[2][3]) / 2
        for name in control:
            y = pins[name]["location"][1]
            if self.edge_of(pins[name]) != "west" or not centre_2 <= y <= centre_1:
                faults.append(f"{name} outside the middle of the west edge")

        banded = 0
        last = len(lanes) - 1
        for name, pin in pins.items():
            base, bit = port_key(name)
            if base not in (self.settings["PINS_TX_CODEWORD"], self.settings["PINS_RX_CODEWORD"]):
                continue
            lane = self.codeword_lane(base, bit)
            bottom = self.design["die"][1] if lane == last else boxes[lane][1] - channel / 2
            top = self.design["die"][3] if lane == 0 else boxes[lane][3] + channel / 2
            y = pin["location"][1]
            if self.edge_of(pin) != "west" or not bottom <= y <= top:
                faults.append(f"{name} outside lane {lane}'s band")
            banded += 1
        self.record("pin sides", not faults,
                    "; ".join(faults[:4]) or f"{facing} lane ports face their partition pins, "
                    f"{banded} codeword bits in their bands, {len(control)} control ports in the middle "
                    f"(middle at {middle:.1f} um)")

    # ------------------------------------------------------------ blocks
    def check_blocks(self):
        faults = []
        die = self.design["die"]
        for name in self.blocks:
            if self.design["components"][name]["orient"] != "N":
                faults.append(f"{name} is {self.design['components'][name]['orient']}, not N (R0)")
        if self.partitions:
            lanes = self.lanes()
            boxes = [component_box(self.design, self.macros, lanes[lane]) for lane in sorted(lanes)]
            for lane, box in enumerate(boxes):
                if die[2] - box[2] > float(self.settings["FLOORPLAN_MARGIN"]) + 0.2:
                    faults.append(f"lane {lane} is {die[2] - box[2]:.2f} um off the east edge")
                if lane > 0:
                    channel = boxes[lane - 1][1] - box[3]
                    if not 0 < channel <= CHANNEL_LIMIT_UM:
                        faults.append(f"channel above lane {lane} is {channel:.2f} um")
            pin_channel = float(self.settings["FLOORPLAN_PIN_CHANNEL"])
            macros = [name for name in self.blocks if name not in self.partitions]
            per_band = defaultdict(int)
            for name in macros:
                box = component_box(self.design, self.macros, name)
                channel_box = (box[0] - pin_channel, box[1], box[0], box[3])
                for other in self.blocks:
                    if other != name and overlaps(channel_box, component_box(self.design, self.macros, other)):
                        faults.append(f"{other} sits in the pin channel of {name}")
                for lane, partition_box in enumerate(boxes):
                    if partition_box[1] <= box[1] and box[3] <= partition_box[3] and box[2] <= partition_box[0]:
                        per_band[lane] += 1
            for lane in range(len(boxes)):
                if per_band[lane] != 4:
                    faults.append(f"lane {lane}'s band holds {per_band[lane]} macros, not 4")
            columns = {round(component_box(self.design, self.macros, name)[0], 3) for name in macros}
            if len(columns) != 2:
                faults.append(f"macros stand in {len(columns)} columns, not 2")
        summary = f"{len(self.blocks)} blocks, all R0"
        if self.partitions:
            summary += ", partitions stacked on the east edge, macros in two columns of two a lane " \
                       "with clear pin channels"
        self.record("macros", not faults, "; ".join(faults[:4]) or summary)

    # ------------------------------------------------------------ chains
    def check_chains(self):
        components = self.design["components"]
        nets = self.design["nets"]
        net_of = {}
        for net, terminals in nets.items():
            for terminal in terminals:
                net_of[terminal] = net

        def direction(inst, pin):
            if inst == "PIN":
                return "PORT"
            return self.macros[components[inst]["master"]]["pins"][pin]["direction"]

        def loads(net):
            return [(inst, pin) for inst, pin in nets.get(net, [])
                    if inst == "PIN" or direction(inst, pin) == "INPUT"]

        def driver(net):
            for inst, pin in nets.get(net, []):
                if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                    return inst, pin
            return None

        def single_output(inst):
            master = components[inst]["master"]
            if master.startswith("ICG"):
                return None
            pins = self.macros[master]["pins"]
            inputs = [pin for pin, entry in pins.items() if entry["direction"] == "INPUT"]
            outputs = [pin for pin, entry in pins.items() if entry["direction"] == "OUTPUT"]
            return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

        end_gate = self.settings.get("SCAN_END_GATE", "")
        enable_net = self.design["pins"].get(self.settings.get("SCAN_ENABLE", ""), {}).get("net")

        # The scan enable and the nets that buffers or delay cells drive from
        # it, since repair gives the enable a buffer tree. An inverter ends
        # the tree: an end gate behind one would pass the chain in the
        # functional mode.
        enable_nets = set()
        pending = [enable_net] if enable_net else []
        while pending:
            net = pending.pop()
            if net in enable_nets:
                continue
            enable_nets.add(net)
            for inst, pin in loads(net):
                if inst == "PIN" or not re.match(r"(BUF|HB)", components[inst]["master"]):
                    continue
                output = single_output(inst)
                if output and net_of.get((inst, output)):
                    pending.append(net_of[(inst, output)])

        def gated_end(inst, pin):
            """The output of a segment's end gate, entered on A with scan_en on B."""
            if not end_gate or components[inst]["master"] != end_gate or pin != "A":
                return None
            if net_of.get((inst, "B")) not in enable_nets:
                return None
            return net_of.get((inst, "Y"))

        def links(net, end, depth=24):
            """Scan inputs and the segment end that a net reaches, through buffers."""
            found = []
            for inst, pin in loads(net):
                if (inst, pin) == end or (inst in flops and pin == "SI"):
                    found.append((inst, pin))
                elif depth > 0 and inst != "PIN" and gated_end(inst, pin):
                    found.extend(links(gated_end(inst, pin), end, depth - 1))
                elif depth > 0 and inst != "PIN" and inst not in flops and single_output(inst):
                    following = net_of.get((inst, single_output(inst)))
                    if following:
                        found.extend(links(following, end, depth - 1))
            return found

        def domain(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(32):
                if net is None:
                    return None
                ports = [pin for owner, pin in nets[net] if owner == "PIN"]
                if ports:
                    return ports[0]
                source = driver(net)
                if source is None:
                    return None
                owner, _ = source
                master = components[owner]["master"]
                net = net_of.get((owner, "CLK")) if master.startswith("ICG") else \
                    net_of.get((owner, next(pin for pin, entry in self.macros[master]["pins"].items()
                                            if entry["direction"] == "INPUT"), None))
            return None

        flops = {name for name, entry in components.items()
                 if fnmatch.fnmatchcase(entry["master"], self.settings["SCAN_FLOPS"])}
        segments = int(self.settings["SCAN_SEGMENTS"])
        # Domains joined by "|" share a place in the order, and a segment
        # takes only one of them.
        order = [group.split("|") for group in self.settings["SCAN_DOMAINS"].split()]
        sync_first = self.settings["SCAN_SYNC_FIRST"]
        per_partition = int(self.settings.get("SCAN_PARTITION_SEGMENTS", segments))
        lanes = self.lanes() if self.partitions else {}
        visited = set()
        faults = []
        lengths = []
        for segment in range(segments):
            scan_in = f"{self.settings['SCAN_IN']}[{segment}]"
            end = ("PIN", f"{self.settings['SCAN_OUT']}[{segment}]")
            net = self.design["pins"][scan_in]["net"]
            # In the top, the scan input reaches the partition's segment
            # input with no flop on the way, and the top's flops follow the
            # partition's segment output.
            if lanes:
                partition = lanes[segment // per_partition]
                local = segment % per_partition
                entry = (partition, f"{self.settings['SCAN_IN']}[{local}]")
                if links(net, entry) != [entry]:
                    faults.append(f"{scan_in} does not reach {entry[0]}/{entry[1]} alone")
                net = net_of.get((partition, f"{self.settings['SCAN_OUT']}[{local}]"))
            chain = []
            reached = False
            for _ in range(len(flops) + 1):
                found = links(net, end)
                if len(found) != 1:
                    if len(found) > 1:
                        faults.append(f"segment {segment} branches after {len(chain)} flops")
                    break
                inst, pin = found[0]
                if (inst, pin) == end:
                    reached = True
                    break
                chain.append(inst)
                net = net_of.get((inst, "QN"))
            if not reached:
                faults.append(f"segment {segment} does not reach {end[0]}/{end[1]}")
            if chain and fnmatch.fnmatchcase(chain[-1], sync_first):
                faults.append(f"segment {segment} ends on synchronizer stage {chain[-1]}")
            ranks = []
            clocks = set()
            for inst in chain:
                clock = domain(inst)
                rank = next((index for index, group in enumerate(order)
                             if clock is not None and re.sub(r"\[\d+\]$", "", clock) in group), None)
                if rank is None:
                    faults.append(f"{inst} has no clock of the domain order ({clock})")
                    break
                ranks.append(rank)
                clocks.add(re.sub(r"\[\d+\]$", "", clock))
            if ranks != sorted(ranks):
                faults.append(f"segment {segment} returns to an earlier domain")
            if any(len(clocks.intersection(group)) > 1 for group in order):
                faults.append(f"segment {segment} passes between domains that share a place")
            repeated = visited.intersection(chain)
            if repeated:
                faults.append(f"segment {segment} runs through {len(repeated)} flops of another segment")
            visited.update(chain)
            lengths.append(len(chain))
        missed = flops - visited
        if missed:
            faults.append(f"{len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")
        self.record("chains", not faults, "; ".join(faults[:4]) or
                    f"{segments} segments of {min(lengths)} to {max(lengths)} flops, all {len(flops)} flops, "
                    "domains in order, no synchronizer first stage at an end")

    # ------------------------------------------------------------ layers
    def check_layers(self):
        faults = []
        top_layer = self.limits.get("routing", {}).get("top_layer")
        if top_layer is None:
            raise CheckError("the limits give no routing top_layer")
        signal_top = self.settings["LAYOUT_SIGNAL_LAYERS"].split("-")[1]
        clock_top = self.settings["LAYOUT_CLOCK_LAYERS"].split("-")[1]
        rank = LAYER_ORDER.index
        if signal_top != top_layer or rank(clock_top) > rank(top_layer):
            faults.append(f"routing layers {signal_top}/{clock_top} against the limit {top_layer}")
        for name, pin in self.signal_pins().items():
            if pin["layer"] and rank(pin["layer"]) > rank(top_layer):
                faults.append(f"{name} on {pin['layer']}")
        for layer in self.design["routed_layers"]:
            if rank(layer) > rank(top_layer):
                faults.append(f"signal wiring on {layer}")
        supply_layer = self.limits.get("routing", {}).get("top_supply_layer")
        if supply_layer is None:
            raise CheckError("the limits give no routing top_supply_layer")
        grid_top = self.settings["PDN_PIN_LAYER"]
        if grid_top != supply_layer:
            faults.append(f"grid pins on {grid_top}, not {supply_layer}")
        for layer in self.design["special_layers"]:
            if rank(layer) > rank(supply_layer):
                faults.append(f"grid wiring on {layer}, above {supply_layer}")
        self.record("routing layers", not faults, "; ".join(faults[:4]) or
                    f"signals to {signal_top}, limit {top_layer}, grid to {grid_top}, limit {supply_layer}")

    def run(self):
        self.check_utilization()
        self.check_keepouts()
        if self.partitions:
            self.check_top_pins()
        else:
            self.check_partition_pins()
        self.check_blocks()
        self.check_chains()
        self.check_layers()


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="DEF of the floorplan as swapped for scan, before placement")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        checker = Checker(arguments)
        checker.run()
    except (CheckError, KeyError, OSError, ValueError, StopIteration) as error:
        print(f"check_floorplan: {arguments.level}: cannot check: {error!r}")
        return 2

    lines = [f"{'check':<16} {'result':<6} detail"]
    for name, passed, detail in checker.results:
        lines.append(f"{name:<16} {'pass' if passed else 'FAIL':<6} {detail}")
    verdict = all(passed for _, passed, _ in checker.results)
    lines.append(f"check_floorplan: {arguments.level}: {'PASS' if verdict else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        open(arguments.report, "w").write(text)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
