#!/usr/bin/env python3
"""Write a copy of a placed way with a planted floorplan fault."""

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def net_entries(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit("no NETS section")
    entries = re.split(r"(?<=;)\n", match.group(1).rstrip("\n"))
    return match, [entry for entry in entries if entry.strip()]


def entry_name(entry):
    return entry.split()[1]


def write_nets(text, match, entries, connections, dropped):
    """Rewrite the NETS section with each net's connections from the map; routing and attributes stay."""
    lines = []
    for entry in entries:
        name = entry_name(entry)
        if name in dropped:
            continue
        if name in connections:
            rest = entry[entry.index(name) + len(name):]
            rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest.split("+", 1)[0]) + ("+" + rest.split("+", 1)[1] if "+" in rest else "")
            entry = "    - %s %s %s" % (name, " ".join("( %s %s )" % pair for pair in connections[name]), rest.strip())
        lines.append(entry)
    body = "\n".join(lines) + "\n"
    return text[:match.start()] + "NETS %d ;\n" % len(lines) + body + text[match.end() - len("END NETS"):]


def remove_components(text, names):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    kept = [entry for entry in re.split(r"(?<=;)\n", match.group(2).rstrip("\n"))
            if entry.strip() and entry.split()[1] not in names]
    return text[:match.start()] + "COMPONENTS %d ;\n" % len(kept) + "\n".join(kept) + "\n" + \
        text[match.end() - len("END COMPONENTS"):]


# PIN AND SRAM
# The first request pin moves to the west edge and the first SRAM turns so
# that its pins face away from its strip.
def edges(text, design):
    pin = re.search(r"(- req_op\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.S)
    if not pin:
        raise SystemExit("no req_op[0] pin")
    text = text[:pin.start(2)] + "0" + text[pin.end(2):pin.start(5)] + "E" + text[pin.end(5):]
    sram = re.search(r"(- \S+ fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )(\w+)", text)
    if not sram:
        raise SystemExit("no SRAM")
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[sram.group(2)]
    return text[:sram.start(2)] + turned + text[sram.end(2):]


# ONE GROUP REMOVED
# The group whose loss leaves a function register farthest from the others
# goes, with its nets. Each spare flop's chain neighbours are joined, so that
# only the spread of the groups is wrong.
def missing_group(text, design):
    components, nets, groups, sizes = design

    def centre(name):
        box = floorplan.footprint(components[name][1], sizes[components[name][0]])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    registers = [centre(name) for name, (master, _) in components.items()
                 if floorplan.REGISTER_CELL.match(master) and not name.startswith("spare_")]
    worst = {}
    for group in groups:
        others = [centre(name) for other, members in groups.items() if other != group for name in members.values()]
        worst[group] = max(floorplan.nearest_distances(registers, others))
    group = max(sorted(worst), key=lambda name: worst[name])
    if worst[group] <= floorplan.SPARE_REACH_UM:
        raise SystemExit("no single group leaves a register beyond %.0f um" % floorplan.SPARE_REACH_UM)
    print("removing spare group %s, which leaves a register %.1f um from the others" % (group, worst[group]))
    removed = set(groups[group].values())

    pin_net = {pair: net for net, pairs in nets.items() for pair in pairs}
    connections = {net: list(pairs) for net, pairs in nets.items()}
    dropped = set()
    for role in floorplan.SPARE_FLOPS:
        flop = groups[group][role]
        upstream, downstream = pin_net[(flop, "SI")], pin_net[(flop, "QN")]
        for pair in connections[downstream]:
            if pair != (flop, "QN"):
                connections[upstream].append(pair)
                pin_net[pair] = upstream
        dropped.add(downstream)
    for net in connections:
        connections[net] = [pair for pair in connections[net] if pair[0] not in removed]
        if not connections[net]:
            dropped.add(net)
    match, entries = net_entries(text)
    changed = {net: pairs for net, pairs in connections.items() if pairs != nets[net]}
    text = write_nets(text, match, entries, changed, dropped)
    return remove_components(text, removed)


# SPARE OUTPUT IN USE
# A NAND2 of the first group drives the D net of the nearest function register
# besides that net's own driver.
def spare_output(text, design):
    components, nets, groups, sizes = design
    gate = groups[sorted(groups)[0]]["nand0"]
    x, y = components[gate][1][:2]
    registers = [name for name, (master, _) in components.items()
                 if floorplan.REGISTER_CELL.match(master) and not name.startswith("spare_")]
    register = min(registers, key=lambda name: abs(components[name][1][0] - x) + abs(components[name][1][1] - y))
    pin_net = {pair: net for net, pairs in nets.items() for pair in pairs}
    target = pin_net[(register, "D")]
    connections = {target: nets[target] + [(gate, "Y")]}
    dropped = set()
    if (gate, "Y") in pin_net:
        own = pin_net[(gate, "Y")]
        connections[own] = [pair for pair in nets[own] if pair != (gate, "Y")]
        if not connections[own]:
            dropped.add(own)
    print("connecting %s/Y to %s, the D net of %s" % (gate, target, register))
    match, entries = net_entries(text)
    return write_nets(text, match, entries, connections, dropped)


FAULTS = {"edges": edges, "missing-group": missing_group, "spare-output": spare_output}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

text = open(arguments.source).read()
sections, die, units, rows = floorplan.read_sections(arguments.source)
components = floorplan.read_components(sections["COMPONENTS"], units)
nets = floorplan.read_nets(sections["NETS"])
groups = {}
for name in components:
    match = floorplan.SPARE_NAME.match(name)
    if match:
        groups.setdefault(match.group(1), {})[match.group(2)] = name
if arguments.fault != "edges" and not groups:
    raise SystemExit("no spare groups in %s" % arguments.source)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
sizes = floorplan.read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))

text = FAULTS[arguments.fault](text, (components, nets, groups, sizes))
os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
open(arguments.target, "w").write(text)
