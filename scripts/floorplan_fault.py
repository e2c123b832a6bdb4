#!/usr/bin/env python3
"""Write a copy of a placed layout with a planted floorplan fault."""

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


def partitions(nets):
    return {instance for pairs in nets.values() for instance, pin in pairs if instance != "PIN" and pin.startswith("scan_in[")}


def insert_entries(text, section, entries):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    count = int(match.group(1)) + len(entries)
    return text[:match.start()] + "%s %d ;\n" % (section, count) + match.group(2) + "\n".join(entries) + "\n" + \
        text[match.end() - len("END %s" % section):]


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


# SPARE FLOPS IN RINGS
# On every chain of one clock the run of spare flops is closed on itself, and
# the flop ahead of the run drives what the run's last flop drove. Every spare
# flop of that clock then takes its SI from another spare flop. Only a ring
# gives that, since the first spare flop on a chain follows a function flop,
# a port or a partition pin, so the flops also leave the chains.
def spare_ring(text, design):
    components, nets, groups, sizes = design
    spare_flops = {members[role] for members in groups.values() for role in floorplan.SPARE_FLOPS if role in members}
    pin_net = {pair: net for net, pairs in nets.items() for pair in pairs}
    clocks = {flop: floorplan.clock_root(flop, pin_net, nets, components) for flop in spare_flops}
    clock = sorted(str(root) for root in clocks.values())[0]
    chains, _, _ = floorplan.trace_chains(components, pins, nets, partitions(nets))
    connections = {}
    rings = []
    for port, flops, _, _ in chains:
        index = 0
        while index < len(flops):
            if flops[index] not in spare_flops or str(clocks[flops[index]]) != clock:
                index += 1
                continue
            end = index
            while end + 1 < len(flops) and flops[end + 1] in spare_flops:
                end += 1
            first, last = flops[index], flops[end]
            into = pin_net[(first, "SI")]
            output = pin_net.get((last, "QN")) or pin_net[(last, "Q")]
            driver = (last, "QN") if (last, "QN") in pin_net else (last, "Q")
            ahead = [pair for pair in connections.get(into, nets[into]) if pair != (first, "SI")]
            onward = [pair for pair in connections.get(output, nets[output]) if pair != driver]
            connections[into] = ahead + onward
            connections[output] = [driver, (first, "SI")]
            rings.append("%s: %s to %s, %d flops" % (port, first, last, end - index + 1))
            index = end + 1
    if not rings:
        raise SystemExit("no spare flops on the chains of %s" % clock)
    print("closing the spare flops of %s into rings:\n  %s" % (clock, "\n  ".join(rings)))
    match, entries = net_entries(text)
    return write_nets(text, match, entries, connections, set())


# ONE SPARE FLOP FED BY ANOTHER
# The second flop of the first group leaves its place on the chain, where the
# flop ahead of it takes over its loads, and goes in right behind the group's
# first flop. The chains stay whole and keep their flops.
def spare_feed(text, design):
    components, nets, groups, sizes = design
    members = groups[sorted(groups, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", name)])[0]]
    feeder, fed = members["flop0"], members["flop1"]
    pin_net = {pair: net for net, pairs in nets.items() for pair in pairs}
    feeder_output = pin_net.get((feeder, "QN"))
    fed_input, fed_output = pin_net.get((fed, "SI")), pin_net.get((fed, "QN"))
    if None in (feeder_output, fed_input, fed_output):
        raise SystemExit("%s or %s is not on a chain" % (feeder, fed))
    if fed_input == feeder_output:
        raise SystemExit("%s already takes its SI from %s" % (fed, feeder))
    connections = {
        fed_input: [pair for pair in nets[fed_input] if pair != (fed, "SI")] +
                   [pair for pair in nets[fed_output] if pair != (fed, "QN")],
        fed_output: [(fed, "QN")] + [pair for pair in nets[feeder_output] if pair != (feeder, "QN")],
        feeder_output: [(feeder, "QN"), (fed, "SI")],
    }
    print("moving %s behind %s: its SI takes %s, and %s drives what %s drove"
          % (fed, feeder, feeder_output, fed_input, fed_output))
    match, entries = net_entries(text)
    return write_nets(text, match, entries, connections, set())


# CHAIN OF 1,001 FLOPS THROUGH A PARTITION
# The longest chain through a partition gets scan flops of its own clock
# after its last flop at the top, until the top's flops and the partition's
# chain make 1,001. Each new flop stands on its predecessor's site and takes
# the clock net of the nearest function register of that clock, so that only
# the chain's length is wrong.
def long_chain(text, design):
    components, nets, groups, sizes = design
    blocks = partitions(nets)
    chains, _, pin_net = floorplan.trace_chains(components, pins, nets, blocks)
    lengths = {}
    for port, flops, end, passed in chains:
        if passed and end:
            inside = [partition_chains.get(components[instance][0], {}).get(number) for instance, number in passed]
            if None in inside:
                raise SystemExit("%s passes %s, whose chains were not given" % (port, ", ".join(instance for instance, _ in passed)))
            lengths[port] = len(flops) + sum(inside)
    if not lengths:
        raise SystemExit("no chain passes through a partition")
    port = max(sorted(lengths), key=lambda name: lengths[name])
    port, flops, _, passed = next(chain for chain in chains if chain[0] == port)
    extra = floorplan.MAX_CHAIN + 1 - lengths[port]
    if extra <= 0 or not flops:
        raise SystemExit("%s holds %d flops with %d at the top" % (port, lengths[port], len(flops)))

    last = flops[-1]
    clock = floorplan.clock_root(last, pin_net, nets, components)
    spare = {name for members in groups.values() for name in members.values()}
    x, y = components[last][1][:2]
    registers = [name for name, (master, place) in components.items()
                 if floorplan.REGISTER_CELL.match(master) and name not in spare and place
                 and floorplan.clock_root(name, pin_net, nets, components) == clock]
    if not registers:
        raise SystemExit("no function register on %s" % clock)
    nearest = min(registers, key=lambda name: abs(components[name][1][0] - x) + abs(components[name][1][1] - y))
    clock_net = pin_net[(nearest, "CLK")]
    enable_net = pin_net.get((last, "SE"))
    driver = (last, "QN") if (last, "QN") in pin_net else (last, "Q")
    output = pin_net[driver]

    new_components = []
    new_nets = []
    connections = {clock_net: list(nets[clock_net]), output: [driver]}
    if enable_net:
        connections[enable_net] = list(nets[enable_net])
    place = "PLACED ( %d %d ) %s" % (round(x * units), round(y * units), components[last][1][2])
    for index in range(extra):
        flop = "chain_extra_%d" % index
        new_components.append("    - %s SDFHx1_ASAP7_75t_R + %s ;" % (flop, place))
        connections[clock_net].append((flop, "CLK"))
        if enable_net:
            connections[enable_net].append((flop, "SE"))
        if new_nets:
            new_nets[-1] += " ( %s SI ) + USE SIGNAL ;" % flop
        else:
            connections[output].append((flop, "SI"))
        new_nets.append("    - %s_scan ( %s QN )" % (flop, flop))
    onward = [pair for pair in nets[output] if pair != driver]
    new_nets[-1] += " " + " ".join("( %s %s )" % pair for pair in onward) + " + USE SIGNAL ;"
    print("adding %d flops to the %d of %s through %s, after %s, clocked from the net of %s on %s"
          % (extra, lengths[port], port, ", ".join(instance for instance, _ in passed), last, nearest, clock))

    match, entries = net_entries(text)
    text = write_nets(text, match, entries, connections, set())
    text = insert_entries(text, "COMPONENTS", new_components)
    return insert_entries(text, "NETS", new_nets)


FAULTS = {"edges": edges, "missing-group": missing_group, "spare-output": spare_output, "spare-ring": spare_ring,
          "spare-feed": spare_feed, "long-chain": long_chain}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", action="append", default=[], help="extra LEF files (partitions)")
parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=DEF",
                    help="a partition's DEF, for the length of the chains through it")
arguments = parser.parse_args()

text = open(arguments.source).read()
sections, die, units, rows = floorplan.read_sections(arguments.source)
components = floorplan.read_components(sections["COMPONENTS"], units)
nets = floorplan.read_nets(sections["NETS"])
pins = floorplan.read_pins(sections["PINS"], units)
groups = {}
for name in components:
    match = floorplan.SPARE_NAME.match(name)
    if match:
        groups.setdefault(match.group(1), {})[match.group(2)] = name
if arguments.fault not in ("edges", "long-chain") and not groups:
    raise SystemExit("no spare groups in %s" % arguments.source)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
sizes = floorplan.read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef)
partition_chains = {}
for entry in arguments.partition:
    level, path = entry.split("=", 1)
    partition_sections, _, partition_units, _ = floorplan.read_sections(path)
    traced, _, _ = floorplan.trace_chains(floorplan.read_components(partition_sections["COMPONENTS"], partition_units),
                                          floorplan.read_pins(partition_sections["PINS"], partition_units),
                                          floorplan.read_nets(partition_sections["NETS"]))
    partition_chains[level] = {int(port[len("scan_in["):-1]): len(chain) for port, chain, _, _ in traced if chain}

text = FAULTS[arguments.fault](text, (components, nets, groups, sizes))
os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
open(arguments.target, "w").write(text)
