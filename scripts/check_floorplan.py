#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys

# TARGETS FROM THE SPECIFICATION
UTILIZATION = {"clt_way": 0.52, "clt_front": 0.50}
UTILIZATION_TOLERANCE = 0.03
TOP_LAYER = {"clt_way": "M6", "clt_front": "M6", "clt_top": "M7"}
MAX_CHAIN = 1000
CHANNEL_UM = 12.0
MONITOR_HALO_UM = 4.0
MONITOR_SIZE_UM = 24.0
PIN_ACCESS_UM = 1.0                # opening beside the monitor's pins for their wires
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Chains of one clock that a level stitches itself may differ by this share
# of the longest, at least two flops.
CHAIN_BALANCE = 0.01

# SPARE CELLS
SPARE_GROUP = {
    "clock_gate": "ICGx1", "flop0": "SDFHx1", "flop1": "SDFHx1",
    "nand0": "NAND2x2", "nand1": "NAND2x2", "nor0": "NOR2x2", "nor1": "NOR2x2",
    "xor": "XOR2x2", "aoi": "AOI22x1", "oai": "OAI22x1", "inv0": "INVx2", "inv1": "INVx2",
    "buf": "BUFx2", "tie_high": "TIEHIx1", "tie_low": "TIELOx1",
}
SPARE_CELL_SUFFIX = "_ASAP7_75t_R"
SPARE_FLOPS = ("flop0", "flop1")
SPARE_TIES = ("tie_high", "tie_low")
SPARE_GATES = tuple(role for role in SPARE_GROUP if role not in SPARE_FLOPS + SPARE_TIES + ("clock_gate",))
SPARE_NAME = re.compile(r"^spare_(.+)_(%s)$" % "|".join(sorted(SPARE_GROUP, key=len, reverse=True)))
SPARE_SHARE = (0.015, 0.03)
SPARE_REACH_UM = 40.0
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

# Pin sides by name pattern; the first pattern that matches binds.
PIN_SIDES = {
    "clt_way": [(r"^(VDD|VSS)$", None), (r".*", "N")],
    "clt_front": [(r"^(VDD|VSS)$", None), (r"^hdr_", "W"), (r"^(clk|rst_n|scan_.*|test_mode)", None), (r".*", "E")],
    "clt_top": [(r"^(VDD|VSS|VDDA)$", None), (r"^(hdr_|upd_|clk$)", "W"), (r"^res_", "E"),
                (r"^(apb_|mon_alarm$|pclk$|presetn$)", "N"), (r".*", None)],
}


def tokens_of(section):
    return section.replace("(", " ( ").replace(")", " ) ").split()


def read_sections(path):
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return sections, [int(v) / units for v in die.groups()], units, rows


def read_components(section, units):
    components = {}
    for entry in section.split(";"):
        words = tokens_of(entry)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    return components


def read_pins(section, units):
    pins = {}
    for entry in section.split(";"):
        words = tokens_of(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        special = "SPECIAL" in words
        pins[name] = (layers, place, special)
    return pins


def read_nets(section):
    nets = {}
    for entry in section.split(";"):
        words = tokens_of(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) + 1 and index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        nets[words[1]] = connections
    return nets


def read_blockages(section, units):
    blockages = []
    for entry in section.split(";"):
        words = tokens_of(entry)
        if "LAYER" in words and "RECT" in words:
            layer = words[words.index("LAYER") + 1]
            start = words.index("RECT")
            values = [int(v) / units for v in words[start + 1:] if re.fullmatch(r"-?\d+", v)][:4]
            blockages.append(("route", layer, values))
        elif "PLACEMENT" in words and "RECT" in words:
            start = words.index("RECT")
            values = [int(v) / units for v in words[start + 1:] if re.fullmatch(r"-?\d+", v)][:4]
            blockages.append(("place", None, values))
    return blockages


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_lef_directions(paths, masters):
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if name in masters:
                directions[name] = dict(re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M))
    return directions


def flow_settings(level, path=None):
    path = path or ("flow/%s.tcl" % level if os.path.exists("flow/%s.tcl" % level) else "flow/%s/settings.tcl" % level)
    script = 'set ::env(LEVEL) %s\nsource %s\nforeach name [lsort [info vars]] { if {![array exists $name]} { puts "$name=[set $name]" } }\n' % (level, path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("cannot read %s: %s" % (path, result.stderr.strip()))
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def monitor_pin_access(lefs, place, size):
    """Span in x, per layer, of the monitor's signal pins, as placed (orientation N)."""
    access = {}
    for path in lefs:
        text = open(path).read()
        macro = re.search(r"^MACRO procmon(.*?)^END procmon", text, re.S | re.M)
        if not macro:
            continue
        for body in re.findall(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
            if "USE POWER" in body[1] or "USE GROUND" in body[1]:
                continue
            for layer, x0, _, x1, _ in re.findall(r"LAYER (\S+) ;\s*RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body[1]):
                low, high = access.get(layer, (1e9, -1e9))
                access[layer] = (min(low, place[0] + float(x0)), max(high, place[0] + float(x1)))
    return access


def footprint(place, size):
    x, y, orient = place
    width, height = size[0], size[1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def side_of(point, die, tolerance=1.0):
    x, y = point
    if x <= die[0] + tolerance:
        return "W"
    if x >= die[2] - tolerance:
        return "E"
    if y <= die[1] + tolerance:
        return "S"
    if y >= die[3] - tolerance:
        return "N"
    return "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, what):
        print("%s  %s" % ("PASS" if condition else "FAIL", what))
        if not condition:
            self.failures += 1


def trace_chains(components, pins, nets, blocks=()):
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = {net: [(instance, pin) for instance, pin in connections] for net, connections in nets.items()}
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    chains = []
    on_chain = set()
    for port in sorted(name for name in pins if name.startswith("scan_in[")):
        net = pin_net.get(("PIN", port))
        chain = []
        seen = set()
        end = False
        passed = []
        while net and net not in seen:
            # Repair may split a flop's output into buffered branches, so every
            # branch through buffers, inverters and the final AND is searched.
            frontier = [net]
            reached = set()
            following = None
            while frontier and following is None:
                current = frontier.pop(0)
                if current in reached:
                    continue
                reached.add(current)
                for instance, pin in loads.get(current, []):
                    master = components.get(instance, ("", None))[0]
                    if pin == "SI" and instance in scan_flops and instance not in on_chain:
                        following = instance
                        break
                    if instance == "PIN" and pin.startswith("scan_out["):
                        end = True
                    if pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                        output = pin_net.get((instance, "Y"))
                        if output:
                            frontier.append(output)
                    # Each chain ends in an AND with scan_en before its port.
                    if pin in ("A", "B") and master.startswith("AND2"):
                        output = pin_net.get((instance, "Y"))
                        if output:
                            frontier.append(output)
                    # At the top a chain passes through a partition on its scan
                    # ports of the same number.
                    if instance in blocks and pin.startswith("scan_in["):
                        output = pin_net.get((instance, "scan_out[" + pin[len("scan_in["):]))
                        if output:
                            passed.append((instance, int(pin[len("scan_in["):-1])))
                            frontier.append(output)
            seen |= reached
            if following is None:
                break
            end = False
            chain.append(following)
            on_chain.add(following)
            net = pin_net.get((following, "QN")) or pin_net.get((following, "Q"))
        chains.append((port, chain, end, passed))
    return chains, scan_flops - on_chain, pin_net


def clock_root(instance, pin_net, nets, components, depth=0):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for connection in nets.get(net, []):
            if connection[0] == "PIN":
                return connection[1]
            master = components.get(connection[0], ("", None))[0]
            if connection[1] in ("GCLK", "Y") and (master.startswith("ICG") or master.startswith("BUF") or master.startswith("INV")):
                driver = connection
        if driver is None:
            return None
        net = pin_net.get((driver[0], "CLK")) or pin_net.get((driver[0], "A"))
    return None


def clock_sinks(net, pin_net, nets, components):
    """Pins that a clock net reaches through buffers."""
    sinks = set()
    frontier = [net]
    reached = set()
    while frontier:
        current = frontier.pop()
        if current is None or current in reached:
            continue
        reached.add(current)
        for instance, pin in nets.get(current, []):
            master = components.get(instance, ("", None))[0]
            if master.startswith("BUF") and pin == "A":
                frontier.append(pin_net.get((instance, "Y")))
            elif pin not in ("GCLK", "Y") or not master.startswith(("ICG", "BUF")):
                sinks.add((instance, pin))
    return sinks


def from_port(net, port, pin_net, nets, components):
    """True where the net comes from the port through buffers and an even number of inverters."""
    inverters = 0
    for _ in range(64):
        if net is None:
            return False
        connections = nets.get(net, [])
        if ("PIN", port) in connections:
            return inverters % 2 == 0
        drivers = [instance for instance, pin in connections
                   if pin == "Y" and components.get(instance, ("", None))[0].startswith(("BUF", "INV"))]
        if len(drivers) != 1:
            return False
        inverters += components[drivers[0]][0].startswith("INV")
        net = pin_net.get((drivers[0], "A"))
    return False


def scan_source(flop, pin_net, nets, components, directions):
    """The cell pin, partition pin or port that drives a flop's SI, through buffers and inverters."""
    net = pin_net.get((flop, "SI"))
    for _ in range(64):
        if net is None:
            return None
        connections = nets.get(net, [])
        drivers = [(instance, pin) for instance, pin in connections if instance != "PIN"
                   and directions.get(components.get(instance, ("", None))[0], {}).get(pin) == "OUTPUT"]
        if not drivers:
            ports = [pin for instance, pin in connections if instance == "PIN"]
            return ("PIN", ports[0]) if len(ports) == 1 else None
        if len(drivers) > 1:
            return None
        instance, pin = drivers[0]
        if pin == "Y" and components[instance][0].startswith(("BUF", "INV")):
            net = pin_net.get((instance, "A"))
            continue
        # The AND with scan_en behind a spare flop is passed, so that the
        # flop ahead of it is found.
        if pin == "Y" and components[instance][0].startswith("AND2"):
            inputs = [pin_net.get((instance, name)) for name in ("A", "B")]
            data = [net for net in inputs if not from_port(net, "scan_en", pin_net, nets, components)]
            if len(data) == 1:
                net = data[0]
                continue
        return instance, pin
    return None


def nearest_distances(points, targets, bin_um=10.0):
    """Manhattan distance from each point to its nearest target."""
    bins = {}
    for x, y in targets:
        bins.setdefault((int(x // bin_um), int(y // bin_um)), []).append((x, y))
    distances = []
    for x, y in points:
        home = (int(x // bin_um), int(y // bin_um))
        last = max((max(abs(i - home[0]), abs(j - home[1])) for i, j in bins), default=-1)
        best = float("inf")
        ring = 0
        # A target in ring r lies at least (r - 1) bins away.
        while ring <= last and (ring - 1) * bin_um < best:
            for i in range(home[0] - ring, home[0] + ring + 1):
                for j in range(home[1] - ring, home[1] + ring + 1):
                    if max(abs(i - home[0]), abs(j - home[1])) != ring:
                        continue
                    for target_x, target_y in bins.get((i, j), ()):
                        best = min(best, abs(target_x - x) + abs(target_y - y))
            ring += 1
        distances.append(best)
    return distances


def frozen_exceptions(path):
    """The except list of the [frozen] table in a file or the files it includes."""
    import tomllib
    queue = [path]
    while queue:
        current = queue.pop(0)
        if not os.path.exists(current):
            raise SystemExit("cannot read %s" % current)
        with open(current, "rb") as handle:
            data = tomllib.load(handle)
        if "frozen" in data:
            names = data["frozen"].get("except", [])
            if not all(isinstance(name, str) for name in names):
                raise SystemExit("the except list of %s holds something other than names" % current)
            return names, current
        included = data.get("include", [])
        queue += [included] if isinstance(included, str) else included
    raise SystemExit("no [frozen] table in %s or the files it includes" % path)


def matches_any(name, patterns):
    return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (monitor, partitions)")
    parser.add_argument("--settings", help="flow settings file to read instead of flow/LEVEL.tcl")
    parser.add_argument("--final", action="store_true", help="the DEF is a final layout, with fillers and decaps")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=DEF",
                        help="a partition's DEF, for the length of the chains through it")
    parser.add_argument("--frozen", help="sign-off configuration or frozen table whose except list names used spares")
    arguments = parser.parse_args()

    if arguments.frozen:
        patterns, source = frozen_exceptions(arguments.frozen)
    report = Report()
    level = arguments.level
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    sizes = read_lef_sizes(lefs)
    sections, die, units, rows = read_sections(arguments.def_file)
    components = read_components(sections["COMPONENTS"], units)
    pins = read_pins(sections["PINS"], units)
    nets = read_nets(sections["NETS"])
    blockages = read_blockages(sections["BLOCKAGES"], units)
    settings = flow_settings(level, arguments.settings)

    missing = sorted({master for master, _ in components.values() if master not in sizes})
    report.check(not missing, "every master has a LEF size (missing: %s)" % ", ".join(missing[:5]))
    unplaced = [name for name, (_, place) in components.items() if place is None]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    # ROUTING LAYERS
    top_layer = settings.get("max_routing_layer", settings.get("top_routing_layer"))
    report.check(top_layer == TOP_LAYER[level], "flow routes signals up to %s (setting: %s)" % (TOP_LAYER[level], top_layer))
    allowed = LAYERS[:LAYERS.index(TOP_LAYER[level]) + 1]
    high_pins = sorted(name for name, (layers, _, special) in pins.items() if not special and any(layer not in allowed for layer in layers))
    report.check(not high_pins, "signal pins lie on %s to %s (%d above)" % (allowed[0], allowed[-1], len(high_pins)))

    # UTILIZATION
    if rows:
        # The core is the bounding box of the rows and the macros that cut them.
        boxes = [(x / units, y / units, (x + count * step) / units, y / units + 0.27) for x, y, count, step in rows]
        boxes += [footprint(place, sizes[master]) for master, place in components.values()
                  if place and master in sizes and sizes[master][2] == "BLOCK"]
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(sizes[master][0] * sizes[master][1] for master, place in components.values() if master in sizes and place)
        if level in UTILIZATION and arguments.final:
            print("INFO  utilization %.1f%% of the core with fillers and decaps; the %.0f%% target is the placed design's"
                  % (100 * used / core_area, 100 * UTILIZATION[level]))
        elif level in UTILIZATION:
            target = UTILIZATION[level]
            setting = float(settings.get("target_utilization", "nan"))
            report.check(abs(setting - target) < 1e-6, "flow setting target_utilization is %.2f (%.2f)" % (target, setting))
            report.check(abs(used / core_area - target) <= UTILIZATION_TOLERANCE,
                         "placed utilization %.1f%% within %.0f points of %.0f%%" % (100 * used / core_area, 100 * UTILIZATION_TOLERANCE, 100 * target))
        else:
            print("INFO  %s utilization %.1f%% of the core" % ("final" if arguments.final else "placed", 100 * used / core_area))

    # PIN SIDES
    wrong = []
    for name, (layers, place, special) in sorted(pins.items()):
        base = name.split("[")[0]
        for pattern, side in PIN_SIDES[level]:
            if re.match(pattern, base):
                if side and place and side_of(place, die) != side:
                    wrong.append("%s on %s" % (name, side_of(place, die)))
                break
    report.check(not wrong, "signal pins on their edges (%d wrong%s)" % (len(wrong), ": " + ", ".join(wrong[:4]) if wrong else ""))

    # MACROS
    macros = {name: (master, place) for name, (master, place) in components.items() if master in sizes and sizes[master][2] == "BLOCK"}
    if level == "clt_way":
        srams = sorted((name, place) for name, (master, place) in macros.items() if master == "fakeram_256x128")
        report.check(len(srams) == 4, "four SRAMs (%d)" % len(srams))
        facing = 0
        boxes = [(footprint(place, sizes["fakeram_256x128"]), place[2] in ("FN", "S")) for name, place in srams]
        for box, pins_east in boxes:
            for other, other_east in boxes:
                if pins_east and not other_east and other[0] > box[2]:
                    facing += 2 if not any(third[0] >= box[2] and third[2] <= other[0] for third, _ in boxes) else 0
        facing = min(facing, 4)
        report.check(facing == 4, "SRAMs stand in facing pairs, pin edges toward a logic strip (%d of 4)" % facing)
        tall = die[3] - die[1]
        report.check(tall <= sizes["fakeram_256x128"][1] + 8.0, "the way is one SRAM high (%.1f um)" % tall)
    if level == "clt_top":
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        report.check(1.5 <= ratio <= 1.7, "outline near 1.6:1 (%.2f, %.1f x %.1f um)" % (ratio, width, height))
        ways = {name: place for name, (master, place) in macros.items() if master == "clt_way"}
        north = {"u_way0", "u_way2"}
        for name, place in sorted(ways.items()):
            expected = "FS" if name in north else "N"
            report.check(place[2] == expected, "%s placed %s (%s)" % (name, "MX" if name in north else "R0", place[2]))
        monitor = [place for name, (master, place) in macros.items() if master == "procmon"]
        report.check(len(monitor) == 1, "one monitor")
        monitor_size = sizes.get("procmon", (0, 0, ""))[:2]
        report.check(monitor_size == (MONITOR_SIZE_UM, MONITOR_SIZE_UM), "monitor abstract is 24 x 24 um (%s)" % (monitor_size,))
        if monitor:
            box = footprint(monitor[0], sizes["procmon"])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            report.check(abs(centre[0] - 0.65 * width) <= 0.5 and abs(centre[1] - 0.40 * height) <= 0.5,
                         "monitor centred at 65%% and 40%% (%.2f, %.2f against %.2f, %.2f)" % (centre + (0.65 * width, 0.40 * height)))
            halo = (box[0] - MONITOR_HALO_UM, box[1] - MONITOR_HALO_UM, box[2] + MONITOR_HALO_UM, box[3] + MONITOR_HALO_UM)
            intruders = [name for name, (master, place) in components.items()
                         if place and master in sizes and master != "procmon" and overlaps(footprint(place, sizes[master]), halo)]
            report.check(not intruders, "no cell in the monitor's 4 um halo (%d)" % len(intruders))
            # Only the monitor's own wires may enter: an opening is allowed in the
            # north halo band, over the span of its signal pins on their layers.
            access = monitor_pin_access(lefs, monitor[0], sizes["procmon"])
            for layer in LAYERS[:7]:
                rects = [rect for kind, blocked, rect in blockages if kind == "route" and blocked == layer]
                holes = 0
                for step_x in range(int((halo[2] - halo[0]) / 0.5) + 1):
                    for step_y in range(int((halo[3] - halo[1]) / 0.5) + 1):
                        point = (min(halo[0] + 0.25 + 0.5 * step_x, halo[2] - 0.01), min(halo[1] + 0.25 + 0.5 * step_y, halo[3] - 0.01))
                        if any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3] for rect in rects):
                            continue
                        if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                            continue  # the monitor's own abstract obstructs its area
                        if layer in access and point[1] >= box[3] and access[layer][0] - PIN_ACCESS_UM <= point[0] <= access[layer][1] + PIN_ACCESS_UM:
                            continue
                        holes += 1
                report.check(holes == 0, "routing blockage on %s over the monitor and its halo (%d open points)" % (layer, holes))
            south_top = max((footprint(place, sizes["clt_way"])[3] for name, place in ways.items() if name not in north), default=0)
            report.check(south_top <= 0.40 * height - 16.0 + 1e-3, "south ways end below 0.40 H - 16 um (%.1f)" % south_top)
        # Channels between partitions: a gap wider than the limit must hold top
        # logic. Spares, taps, fillers and decaps are not logic.
        blocks = [footprint(place, sizes[master]) for name, (master, place) in macros.items() if master in ("clt_way", "clt_front")]
        cells = [footprint(place, sizes[master]) for name, (master, place) in components.items()
                 if place and master in sizes and sizes[master][2] == "CORE"
                 and not PHYSICAL_CELL.match(master) and not name.startswith("spare_")]
        empty = []
        for a in blocks:
            for b in blocks:
                if a is b or b[0] < a[2] or not (a[1] < b[3] and b[1] < a[3]):
                    continue
                gap = b[0] - a[2]
                if CHANNEL_UM < gap:
                    region = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                    if not any(overlaps(cell, region) for cell in cells):
                        empty.append("%.1f um" % gap)
        report.check(not empty, "no empty channel wider than 12 um between partitions (%s)" % ", ".join(empty))

    # SCAN CHAINS
    # Chains that pass through a partition count the partition's own chain of
    # the same number, traced in its DEF.
    block_names = {name for name, (master, place) in macros.items()}
    chains, off_chain, pin_net = trace_chains(components, pins, nets, block_names)
    listed = {int(number): clock for clock, numbers in re.findall(r"(\S+) \{([\d ]+)\}", settings.get("scan_chains", ""))
              for number in numbers.split()}
    partition_chains = {}
    for entry in arguments.partition:
        name, path = entry.split("=", 1)
        partition_sections, _, partition_units, _ = read_sections(path)
        traced, _, _ = trace_chains(read_components(partition_sections["COMPONENTS"], partition_units),
                                    read_pins(partition_sections["PINS"], partition_units), read_nets(partition_sections["NETS"]))
        partition_chains[name] = {int(port[len("scan_in["):-1]): len(chain) for port, chain, _, _ in traced if chain}
    number_of = {port: int(port[len("scan_in["):-1]) for port, _, _, _ in chains}
    own = [chain for chain in chains if number_of[chain[0]] in listed]
    through = [chain for chain in chains if chain[3]]
    stray = [port for port, flops, _, passed in chains if flops and not passed and number_of[port] not in listed]
    report.check(len(own) == len(listed) and all(flops for _, flops, _, _ in own) and listed,
                 "%d chains stitched, as the flow's setting lists (%d)" % (len([chain for chain in own if chain[1]]), len(listed)))
    if through or stray:
        report.check(not stray, "chains outside the setting pass through partitions (%d do, %d with flops do not%s)"
                     % (len(through), len(stray), ": " + ", ".join(stray[:4]) if stray else ""))
    checked = own + [chain for chain in through if chain not in own]
    report.check(all(end for _, _, end, _ in checked), "every chain ends on a scan_out port")

    lengths = {}
    unknown = []
    for port, flops, _, passed in checked:
        lengths[port] = len(flops)
        for instance, number in passed:
            master = components[instance][0]
            if number not in partition_chains.get(master, {}):
                unknown.append("%s through %s (%s)" % (port, instance, master))
                continue
            lengths[port] += partition_chains[master][number]
    if through:
        measured = [lengths[chain[0]] for chain in through if chain not in own]
        report.check(not unknown, "chains through partitions are measured in their DEFs (%d unknown%s, %d to %d flops)"
                     % (len(unknown), ": " + ", ".join(unknown[:3]) if unknown else "", min(measured), max(measured)))
    longest = max(lengths, key=lambda port: lengths[port], default=None)
    longest_length = lengths.get(longest, 0)
    at_limit = sorted("chain %d" % number_of[port] for port, length in lengths.items() if length == MAX_CHAIN)
    # The limit is at most 1,000 flops, but release 2.0 keeps every chain
    # below it, so that a later fix which adds a register to a chain cannot
    # break the limit.
    report.check(longest_length < MAX_CHAIN,
                 "chains hold at most %d flops and none is at the limit (longest %d, chain %s%s)"
                 % (MAX_CHAIN, longest_length, number_of.get(longest),
                    "; %s at the limit, which release 2.0 keeps every chain below" % ", ".join(at_limit) if at_limit else ""))
    spreads = []
    unbalanced = False
    for clock in sorted(set(listed.values())):
        group = [lengths[port] for port, _, _, _ in own if listed[number_of[port]] == clock and port in lengths]
        if group:
            spreads.append("%s %d to %d" % (clock, min(group), max(group)))
            unbalanced |= max(group) - min(group) > max(2, CHAIN_BALANCE * max(group))
    report.check(not unbalanced, "the level's own chains of each clock are balanced within %.0f%% (%s)"
                 % (100 * CHAIN_BALANCE, "; ".join(spreads)))
    report.check(not off_chain, "every scan flop is on a chain (%d off)" % len(off_chain))
    mixed = []
    for port, flops, _, _ in checked:
        if not flops:
            continue
        roots = {clock_root(flop, pin_net, nets, components) for flop in flops}
        if len(roots) != 1 or None in roots:
            mixed.append("%s: %s" % (port, sorted(str(root) for root in roots)))
    report.check(not mixed, "each chain stays in one clock domain (%s)" % "; ".join(mixed[:3]))

    # SPARE CELLS
    groups = {}
    strays = []
    for name, (master, place) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    spares = {name for group in groups.values() for name in group.values()}
    kinds = {}
    for name in spares:
        kinds[components[name][0]] = kinds.get(components[name][0], 0) + 1
    print("INFO  %d spare groups, %d cells" % (len(groups), len(spares)))
    for base in dict.fromkeys(SPARE_GROUP.values()):
        master = base + SPARE_CELL_SUFFIX
        print("INFO    %-20s %5d  (%d a group)" % (master, kinds.pop(master, 0), list(SPARE_GROUP.values()).count(base)))
    for master, count in sorted(kinds.items()):
        print("INFO    %-20s %5d  (none in a group)" % (master, count))
    incomplete = []
    for group, members in sorted(groups.items()):
        wrong = [role for role, base in SPARE_GROUP.items()
                 if role not in members or components[members[role]][0] != base + SPARE_CELL_SUFFIX]
        if wrong:
            incomplete.append("%s without %s" % (group, " ".join(wrong)))
    report.check(groups and not incomplete and not strays, "every spare group is complete (%s%s)"
                 % ("%d of %d" % (len(groups) - len(incomplete), len(groups)) if groups else "no spare groups",
                    ": " + "; ".join((incomplete + ["%s has no role" % name for name in strays])[:4]) if incomplete or strays else ""))

    # Used spares
    used = set()
    if arguments.frozen:
        used = {name for name in spares if matches_any(name, patterns)}
        print("INFO  %d spare cells used, from the except list of %s%s"
              % (len(used), source, ": " + ", ".join(sorted(used)[:12]) + (" ..." if len(used) > 12 else "") if used else ""))

    # Share of function cells
    function_cells = [name for name, (master, place) in components.items()
                      if master in sizes and sizes[master][2] == "CORE" and not PHYSICAL_CELL.match(master)
                      and name not in spares and name not in strays]
    counted = [name for name in spares if SPARE_NAME.match(name).group(2) not in SPARE_TIES]
    share = len(counted) / max(len(function_cells), 1)
    unused = [name for name in counted if name not in used]
    report.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 "spare cells are %.1f%% to %.0f%% of the function cells (%.2f%%, %d of %d%s)"
                 % (100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1], 100 * share, len(counted), len(function_cells),
                    "; %.2f%% unused, %d" % (100 * len(unused) / max(len(function_cells), 1), len(unused)) if arguments.frozen else ""))

    # Reach from the function registers
    def centre(name):
        master, place = components[name]
        box = footprint(place, sizes[master])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    registers = sorted(name for name in function_cells if REGISTER_CELL.match(components[name][0]))
    distances = nearest_distances([centre(name) for name in registers], [centre(name) for name in spares if components[name][1]])
    worst = max(range(len(registers)), key=lambda index: distances[index], default=None)
    if worst is None or distances[worst] == float("inf"):
        report.check(False, "every function register is within %.0f um of a spare group (%d registers, %s)"
                     % (SPARE_REACH_UM, len(registers), "no spare cells" if registers else "no registers"))
    else:
        report.check(distances[worst] <= SPARE_REACH_UM,
                     "every function register is within %.0f um of a spare group (worst %s at %.1f um, of %d registers)"
                     % (SPARE_REACH_UM, registers[worst], distances[worst], len(registers)))

    # Ties and open outputs
    directions = read_lef_directions(lefs, {components[name][0] for name in spares})
    untied = []
    loaded = []
    for group, members in sorted(groups.items()):
        high = pin_net.get((members.get("tie_high"), "H"))
        low = pin_net.get((members.get("tie_low"), "L"))
        for role, name in members.items():
            if name in used or role in SPARE_TIES:
                continue
            pins_of = directions.get(components[name][0], {})
            if role in SPARE_GATES:
                for pin in (pin for pin, direction in pins_of.items() if direction == "INPUT"):
                    if pin_net.get((name, pin)) is None or pin_net.get((name, pin)) not in (high, low):
                        untied.append("%s/%s" % (name, pin))
                for pin in (pin for pin, direction in pins_of.items() if direction == "OUTPUT"):
                    net = pin_net.get((name, pin))
                    if net is not None and len(nets[net]) > 1:
                        loaded.append("%s/%s on %s" % (name, pin, net))
            tied_low = {"flop0": "D", "flop1": "D"}.get(role)
            if tied_low and (low is None or pin_net.get((name, tied_low)) != low):
                untied.append("%s/%s not low" % (name, tied_low))
    report.check(not untied, "spare gate inputs and flop D are tied by their own group (%d not%s)"
                 % (len(untied), ": " + ", ".join(untied[:4]) if untied else ""))
    report.check(not loaded, "spare gate outputs are open (%d drive a load%s)" % (len(loaded), ": " + ", ".join(loaded[:4]) if loaded else ""))

    # Clock gates shut
    open_gates = []
    for group, members in sorted(groups.items()):
        gate = members.get("clock_gate")
        if gate is None or gate in used:
            continue
        # The enable joins the test enable on scan_en, which holds both low
        # outside shift. A tied enable is a constant clock to the timer.
        for pin in ("ENA", "SE"):
            if not from_port(pin_net.get((gate, pin)), "scan_en", pin_net, nets, components):
                open_gates.append("%s %s not from scan_en" % (gate, pin))
        root = clock_root(gate, pin_net, nets, components)
        if root not in set(listed.values()):
            open_gates.append("%s CLK %s" % (gate, "from %s, which has no chains" % root if root else "from no clock port"))
        sinks = clock_sinks(pin_net.get((gate, "GCLK")), pin_net, nets, components)
        if sinks != {(members.get(flop), "CLK") for flop in SPARE_FLOPS}:
            open_gates.append("%s GCLK to %d pins" % (gate, len(sinks)))
    report.check(not open_gates, "spare clock gates are shut outside shift: ENA and SE from scan_en, CLK on a clock, "
                 "GCLK to the group's two flops alone (%d faults%s)" % (len(open_gates), ": " + ", ".join(open_gates[:4]) if open_gates else ""))

    spare_flops = {members[role] for members in groups.values() for role in SPARE_FLOPS if role in members}
    chained = {flop for _, flops, _, _ in checked for flop in flops}
    missing = sorted(spare_flops - chained)
    report.check(spare_flops and not missing, "every spare flop is on a scan chain (%d of %d off%s)"
                 % (len(missing), len(spare_flops), ": " + ", ".join(missing[:4]) if missing else ""))

    # Spare flops that can serve a fix
    # A used flop whose SI comes from another unused spare flop leaves that
    # flop unmatched in its fan-in, and equivalence cannot decide it. A spare
    # flop that a fix has used is a function register of the fixed design.
    # A spare flop fed by another fails, since every spare flop must serve.
    masters = {master for master, _ in components.values()}
    directions = read_lef_directions(lefs, masters)
    usable = {}
    serving = {}
    blocked = []
    fed_by_spare = []
    for flop in sorted(spare_flops, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        clock = clock_root(flop, pin_net, nets, components) or "no clock"
        source = scan_source(flop, pin_net, nets, components, directions)
        master = components.get(source[0], ("", None))[0] if source else ""
        if source is None:
            reason = "SI undriven or driven twice"
        elif source[0] == "PIN" or sizes.get(master, (0, 0, ""))[2] == "BLOCK":
            reason = None
        elif REGISTER_CELL.match(master):
            reason = "SI from spare flop %s" % source[0] if source[0] in spare_flops and source[0] not in used else None
        else:
            reason = "SI from %s/%s (%s)" % (source[0], source[1], master)
        total, served = usable.get(clock, (0, 0))
        usable[clock] = (total + 1, served + (reason is None))
        if reason:
            blocked.append("%s (%s): %s" % (flop, clock, reason))
        else:
            serving.setdefault(clock, []).append(flop)
        if reason and reason.startswith("SI from spare flop"):
            fed_by_spare.append("%s from %s" % (flop, source[0]))
    figures = ", ".join("%s %d of %d" % (clock, served, total) for clock, (total, served) in sorted(usable.items()))
    print("INFO  spare flops that can serve a fix, by clock: %s%s"
          % (figures or "none", "; %d used" % len(spare_flops & used) if arguments.frozen else ""))
    print("INFO  spare flops that can serve a fix: %d of %d%s"
          % (len(spare_flops) - len(blocked), len(spare_flops), ", the others below with the reason" if blocked else ""))
    for clock in sorted(serving):
        print("INFO    %s serves: %s" % (clock, ", ".join(serving[clock])))
        # Reach to these alone, printed only: the 40 um reach above holds to any spare cell.
        own = [name for name in registers if clock_root(name, pin_net, nets, components) == clock]
        reach = nearest_distances([centre(name) for name in own], [centre(name) for name in serving[clock]])
        if own:
            far = max(range(len(own)), key=lambda index: reach[index])
            print("INFO    %s function register farthest from one: %s at %.1f um (of %d)" % (clock, own[far], reach[far], len(own)))
    for line in blocked:
        print("INFO    %s" % line)
    # A clock whose groups offer no such flop fails as well, since a fix on
    # that clock would have no register to use.
    empty = sorted(clock for clock, (total, served) in usable.items() if served == 0)
    report.check(usable and not empty, "every clock with spare groups has a spare flop whose SI comes from a function "
                 "register, a port or a partition pin (%s%s)" % (figures or "no spare flops",
                                                                "; none on " + ", ".join(empty) if empty else ""))
    report.check(not fed_by_spare, "no spare flop takes its SI from another spare flop (%d do%s)"
                 % (len(fed_by_spare), ": " + ", ".join(fed_by_spare[:4]) if fed_by_spare else ""))

    # Keep-outs: partitions, SRAMs and the monitor with their halos
    keepouts = []
    for name, (master, place) in macros.items():
        box = footprint(place, sizes[master])
        if master == "procmon":
            halo_x = halo_y = float(settings.get("monitor_halo", MONITOR_HALO_UM))
        else:
            halo_x = float(settings.get("macro_pin_halo", 0.0))
            halo_y = float(settings.get("row_halo_y", 0.0))
        # Cells that abut the halo are outside it, whatever the rounding.
        keepouts.append((name, (box[0] - halo_x + 1e-4, box[1] - halo_y + 1e-4, box[2] + halo_x - 1e-4, box[3] + halo_y - 1e-4)))
    inside = []
    for group, members in sorted(groups.items()):
        for name in members.values():
            master, place = components[name]
            hit = [macro for macro, box in keepouts if place and overlaps(footprint(place, sizes[master]), box)]
            if hit:
                inside.append("group %s in %s" % (group, hit[0]))
                break
    report.check(not inside, "no spare group inside a partition, an SRAM or the monitor with their halos (%d%s)"
                 % (len(inside), ": " + ", ".join(inside[:4]) if inside else ""))

    print("check_floorplan %s: %s" % (level, "PASS" if report.failures == 0 else "FAIL (%d)" % report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
