#!/usr/bin/env python3
# ============================================================================
# standalone_sdc.py : SDC with resolved port budgets for one corner
# ============================================================================

import argparse
import re
import sys
import textwrap

RULER = re.compile(r"^# -{10,} (.*)$")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff")
PROPAGATION = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"\s*set_propagated_clock \[all_clocks\]\n\}\n", re.M)


class Unread(Exception):
    pass


# ---------------------------------------------------------------- Tcl words
def tcl_words(command):
    """Words of one Tcl command, with brackets and braces kept whole."""
    words = []
    word = ""
    depth = 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise Unread(f"unbalanced brackets: {command}")
    if word:
        words.append(word)
    return words


def braced_names(word, command):
    names = re.findall(r"\[" + command + r" \{([^\}]*)\}\]", word)
    if not names:
        raise Unread(f"no {command} in {word}")
    return [name for group in names for name in group.split()]


# ---------------------------------------------------------------- written delays
def port_delays(written):
    """Each port delay of the timer's written SDC as a dict."""
    text = written.replace("\\\n", " ")
    delays = []
    for line in text.splitlines():
        words = tcl_words(line)
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        record = {"direction": "in" if words[0] == "set_input_delay" else "out",
                  "budget": float(words[1]), "clock": None, "clock_fall": False,
                  "minmax": ("max", "min"), "edges": ("rise", "fall"), "add": False, "reference": None}
        rest = words[2:-1]
        ports = braced_names(words[-1], "get_ports")
        while rest:
            option = rest.pop(0)
            if option == "-clock":
                record["clock"] = braced_names(rest.pop(0), "get_clocks")[0]
            elif option == "-reference_pin":
                record["reference"] = braced_names(rest.pop(0), "get_pins")[0]
            elif option == "-clock_fall":
                record["clock_fall"] = True
            elif option in ("-min", "-max"):
                record["minmax"] = (option[1:],)
            elif option in ("-rise", "-fall"):
                record["edges"] = (option[1:],)
            elif option == "-add_delay":
                pass
            else:
                raise Unread(f"option {option} in: {line}")
        if record["clock"] is None:
            raise Unread(f"delay without a clock: {line}")
        for port in ports:
            for minmax in record["minmax"]:
                delays.append(dict(record, port=port, minmax=minmax))

    # A port timed against several clocks keeps -add_delay on every delay,
    # since a delay without it removes those of the other clocks.
    clocks = {}
    for delay in delays:
        clocks.setdefault(delay["port"], set()).add((delay["clock"], delay["clock_fall"]))
    for delay in delays:
        delay["add"] = len(clocks[delay["port"]]) > 1
    return delays


# ---------------------------------------------------------------- session facts
def read_facts(path):
    facts = {"corner": None, "references": {}, "ports": {}, "paths": {}}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                facts["corner"] = words[1]
            elif words[0] == "reference" and len(words) == 7:
                times = [float(word) for word in words[3:]]
                facts["references"][words[1]] = {
                    "clock": words[2], "rise": {"min": times[0], "max": times[1]},
                    "fall": {"min": times[2], "max": times[3]}}
            elif words[0] == "port" and len(words) == 3 and words[2] in ("in", "out"):
                facts["ports"][words[1]] = words[2]
            elif words[0] == "path" and len(words) == 6 and words[2] in ("max", "min"):
                facts["paths"][(words[1], words[2])] = {
                    "slack": float(words[3]), "clock_delay": float(words[4]), "crpr": float(words[5])}
            else:
                raise Unread(f"{path}:{number}: {line.strip()}")
    if facts["corner"] is None:
        raise Unread(f"{path}: no corner")
    return facts


# ---------------------------------------------------------------- plain budgets
def resolve(delays, facts):
    """Plain value of each delay. An input counts from the reference's late
    arrival for -max and early for -min, an output from the reference's early
    arrival for -max and late for -min. The common path credit that the
    timer gives each port's worst path against its reference is folded in,
    since a plain number has no reference for the timer to credit."""
    for delay in delays:
        delay["value"] = delay["budget"]
        delay["arrival"] = 0.0
        delay["credit"] = 0.0
        if delay["reference"] is None:
            continue
        reference = facts["references"].get(delay["reference"])
        if reference is None:
            raise Unread(f"no arrival for reference pin {delay['reference']}")
        if reference["clock"] != delay["clock"]:
            raise Unread(f"reference pin {delay['reference']} is clocked by {reference['clock']}")
        edge = "fall" if delay["clock_fall"] else "rise"
        path = facts["paths"].get((delay["port"], delay["minmax"]))
        credit = path["crpr"] if path else 0.0
        if delay["direction"] == "in":
            arrival = reference[edge][delay["minmax"]]
            delay["value"] = delay["budget"] + arrival - credit
        else:
            arrival = reference[edge]["min" if delay["minmax"] == "max" else "max"]
            if path and abs(path["clock_delay"] - arrival) > 0.001:
                raise Unread(f"{delay['port']}: clock delay {path['clock_delay']} at the capture end, "
                             f"reference arrival {arrival}")
            delay["value"] = delay["budget"] - arrival - credit
        delay["arrival"] = arrival
        delay["credit"] = credit
    return delays


# ---------------------------------------------------------------- port lists
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_patterns(ports, all_ports):
    """Ports as names, with a whole bus written as NAME[*]."""
    buses = {}
    for port in all_ports:
        match = re.fullmatch(r"(.*)\[\d+\]", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    chosen = set(ports)
    patterns = []
    done = set()
    for port in sorted(chosen, key=natural):
        match = re.fullmatch(r"(.*)\[\d+\]", port)
        if match and buses[match.group(1)] <= chosen:
            if match.group(1) not in done:
                patterns.append(match.group(1) + "[*]")
                done.add(match.group(1))
        else:
            patterns.append(port)
    return patterns


def port_list(patterns, width=76):
    text = " ".join(patterns)
    if len(text) <= 40:
        return "[get_ports {" + text + "}]"
    lines = []
    line = "   "
    for pattern in patterns:
        if len(line) + len(pattern) + 1 > width:
            lines.append(line)
            line = "   "
        line += " " + pattern
    lines.append(line)
    return "[get_ports {\n" + "\n".join(lines) + "\n}]"


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 74)]


def budget_commands(delays, facts):
    """The generated port budgets section."""
    corner = facts["corner"]
    all_ports = list(facts["ports"])
    groups = {}
    for delay in delays:
        edges = delay["edges"] if len(delay["edges"]) == 1 else ()
        key = (delay["clock"], delay["direction"], delay["minmax"], delay["clock_fall"], edges,
               delay["add"], round(delay["value"], 3))
        groups.setdefault(key, []).append(delay)
    references = {}
    for delay in delays:
        references.setdefault(delay["clock"], set()).add(delay["reference"])

    lines = ["# ---------------------------------------------------------------- port budgets"]
    lines += comment(
        f"Budgets at {corner}, counted from the clock pin. Each is the committed budget "
        "plus, for an input, or less, for an output, the clock arrival at the reference "
        "register named below its clock, late for an input's -max and an output's -min. "
        "An output's budget also keeps the credit that the timer gave the clock path "
        "that the port's launching register shares with the reference. The reason for "
        "each budget stands in the committed SDC.")
    order = {"in": 0, "out": 1, "max": 0, "min": 1}
    for clock in sorted(references):
        lines.append("")
        lines.append(f"# {clock} budgets")
        for name in sorted(name for name in references[clock] if name):
            reference = facts["references"][name]
            lines.append(f"# reference {name}")
            lines.append(f"# at {reference['rise']['min']:.3f} ps early and {reference['rise']['max']:.3f} ps late")
        if None in references[clock]:
            lines.append("# Ports without a reference register count from the clock pin.")
        keys = sorted((key for key in groups if key[0] == clock),
                      key=lambda key: (order[key[1]], order[key[2]], key[6]))
        for key in keys:
            clock, direction, minmax, clock_fall, edges, add, value = key
            command = "set_input_delay" if direction == "in" else "set_output_delay"
            words = [command, "-clock", clock]
            if clock_fall:
                words.append("-clock_fall")
            words += [f"-{edge}" for edge in edges]
            words.append(f"-{minmax}")
            if add:
                words.append("-add_delay")
            words.append(f"{value:.3f}")
            ports = sorted({delay["port"] for delay in groups[key]}, key=natural)
            lines.append(" ".join(words) + " " + port_list(port_patterns(ports, all_ports)))
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- committed text
def split_budgets(committed):
    """The committed SDC before, at and after its port budgets section."""
    lines = committed.splitlines(keepends=True)
    start = end = None
    for number, line in enumerate(lines):
        match = RULER.match(line)
        if not match:
            continue
        if start is None and match.group(1).strip() == "port budgets":
            start = number
        elif start is not None and end is None:
            end = number
    if start is None:
        raise Unread("the committed SDC has no port budgets section")
    end = len(lines) if end is None else end
    return "".join(lines[:start]), "".join(lines[start:end]), "".join(lines[end:])


def header(committed):
    """Description of the committed banner."""
    match = re.search(r"^# \S+\.sdc : (.*)$", committed, re.M)
    if not match:
        raise Unread("the committed SDC has no banner")
    return match.group(1).strip()


def compose(committed, budgets, name, corner, sources):
    before, section, after = split_budgets(committed)
    if re.search(r"^\s*set_(input|output)_delay\b", before + after, re.M):
        raise Unread("a port delay stands outside the port budgets section")
    for variable in re.findall(r"^\s*set (\w+) ", section, re.M):
        if re.search(r"\$" + variable + r"\b", after):
            raise Unread(f"${variable} is set among the budgets and used after them")
    before = re.sub(r"^# =+\n# .*\n# =+\n\n", "", before, count=1)
    before, count = PROPAGATION.subn(
        "# The budgets hold the routed tree's arrival, so the clocks are propagated.\n"
        "set_propagated_clock [all_clocks]\n", before)
    if count != 1:
        raise Unread("the committed SDC does not propagate its clocks after the tree in the expected form")
    body = before + budget_commands(*budgets) + ("\n" + after if after else "")
    rule = "# " + "=" * 76
    note = comment(
        f"Generated by {sources['script']} from {sources['committed']} and the routed "
        f"database {sources['database']} with its parasitics {sources['spef']}. "
        f"The port budgets are plain numbers for the {corner} corner alone.")
    text = "\n".join([rule, f"# {name} : {header(committed)}, {corner} corner", rule, ""]
                     + note + ["", ""]) + body
    for word in HELPER_WORDS + ("clock_tree_built",):
        if word in text:
            raise Unread(f"'{word}' is left in the standalone SDC")
    if re.search(r"^\s*source\b", text, re.M):
        raise Unread("a source command is left in the standalone SDC")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("--resolved", required=True, help="the timer's written SDC of the session")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.committed) as channel:
            committed = channel.read()
        with open(arguments.resolved) as channel:
            delays = port_delays(channel.read())
        if not delays:
            raise Unread(f"{arguments.resolved} holds no port delay")
        facts = read_facts(arguments.facts)
        resolve(delays, facts)
        name = arguments.output.split("/")[-1]
        sources = {"script": "scripts/standalone_sdc.tcl and scripts/standalone_sdc.py", "committed": arguments.committed,
                   "database": arguments.database, "spef": arguments.spef}
        text = compose(committed, (delays, facts), name, facts["corner"], sources)
    except (Unread, OSError, ValueError) as error:
        print(f"standalone_sdc: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as channel:
        channel.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
