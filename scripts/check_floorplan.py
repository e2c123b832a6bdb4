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


def trace_chains(components, pins, nets):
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
            seen |= reached
            if following is None:
                break
            end = False
            chain.append(following)
            on_chain.add(following)
            net = pin_net.get((following, "QN")) or pin_net.get((following, "Q"))
        chains.append((port, chain, end))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (monitor, partitions)")
    parser.add_argument("--settings", help="flow settings file to read instead of flow/LEVEL.tcl")
    arguments = parser.parse_args()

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
        if level in UTILIZATION:
            target = UTILIZATION[level]
            setting = float(settings.get("target_utilization", "nan"))
            report.check(abs(setting - target) < 1e-6, "flow setting target_utilization is %.2f (%.2f)" % (target, setting))
            report.check(abs(used / core_area - target) <= UTILIZATION_TOLERANCE,
                         "placed utilization %.1f%% within %.0f points of %.0f%%" % (100 * used / core_area, 100 * UTILIZATION_TOLERANCE, 100 * target))
        else:
            print("INFO  placed utilization %.1f%% of the core" % (100 * used / core_area))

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
        # Channels between partitions: a gap wider than the limit must hold top logic.
        blocks = [footprint(place, sizes[master]) for name, (master, place) in macros.items() if master in ("clt_way", "clt_front")]
        cells = [footprint(place, sizes[master]) for name, (master, place) in components.items()
                 if place and master in sizes and sizes[master][2] == "CORE"]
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
    chains, off_chain, pin_net = trace_chains(components, pins, nets)
    expected = sum(len(numbers.split()) for numbers in re.findall(r"\{([\d ]+)\}", settings.get("scan_chains", "")))
    stitched = [chain for chain in chains if chain[1]]
    report.check(len(stitched) == expected and expected > 0, "%d chains stitched, as the flow's setting lists (%d)" % (len(stitched), expected))
    report.check(all(end for _, chain, end in stitched), "every chain ends on a scan_out port")
    report.check(max((len(chain) for _, chain, _ in stitched), default=0) <= MAX_CHAIN,
                 "chains hold at most %d flops (longest %d)" % (MAX_CHAIN, max((len(chain) for _, chain, _ in stitched), default=0)))
    report.check(not off_chain, "every scan flop is on a chain (%d off)" % len(off_chain))
    mixed = []
    for port, chain, _ in stitched:
        roots = {clock_root(flop, pin_net, nets, components) for flop in chain}
        if len(roots) != 1 or None in roots:
            mixed.append("%s: %s" % (port, sorted(str(root) for root in roots)))
    report.check(not mixed, "each chain stays in one clock domain (%s)" % "; ".join(mixed[:3]))

    print("check_floorplan %s: %s" % (level, "PASS" if report.failures == 0 else "FAIL (%d)" % report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
