#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from layout_shapes import (LayoutError, def_components, def_statements, def_units, def_vias, net_shapes, place,
                           read_lef, touches)

ANALOG_NET = "VDDA"
MONITOR_MASTER = "procmon"
# The specification's drop on the monitor's supply, and on VDD over the levels, in percent.
ANALOG_DROP_LIMIT = 2.0
CORE_DROP_LIMIT = 3.0
GRID = 10.0


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        if text in self.failures:
            return
        self.failures.append(text)
        print(f"FAIL  {text}")

    def note(self, text):
        print(f"      {text}")

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failures)")
            return 1
        print(f"{self.name}: PASS")
        return 0


# ANALOG SUPPLY GEOMETRY
def read_bumps(path):
    text = Path(path).read_text()
    pad = re.search(r"set\s+bump_pad\s+([0-9.]+)", text)
    bumps = [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(\w+)\s+([0-9.]+)\s+([0-9.]+)\}", text)]
    if pad is None or not bumps:
        raise LayoutError(f"{path}: no bump_pad or no bumps")
    return float(pad.group(1)), bumps


def buckets(rect):
    for i in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for j in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield i, j


def vdda(args):
    verdict = Verdict("VDDA isolation")
    try:
        for path in [args.def_file, args.bumps, *args.lef]:
            if not Path(path).exists():
                raise LayoutError(f"{path} missing")
        layers, lef_vias, masters = read_lef(args.lef)
        units = def_units(args.def_file)
        vias = def_vias(args.def_file, units, lef_vias)
        components = def_components(args.def_file, units)
        pad, bumps = read_bumps(args.bumps)

        # SHAPES OF EVERY NET
        analog, others, connections = [], [], []
        for words in def_statements(args.def_file, "SPECIALNETS"):
            links, shapes = net_shapes(words, units, True, layers, vias)
            if words[1] == ANALOG_NET:
                analog += shapes
                connections += links
            else:
                others += [(words[1], layer, rect) for layer, rect in shapes]
        if not analog:
            raise LayoutError(f"{ANALOG_NET} has no special wiring in {args.def_file}")
        analog_layers = {layer for layer, _ in analog}
        for words in def_statements(args.def_file, "NETS"):
            links, shapes = net_shapes(words, units, False, layers, vias)
            if words[1] == ANALOG_NET:
                verdict.fail(f"{ANALOG_NET} has signal wiring as well, with {len(shapes)} shapes")
                analog += shapes
                connections += links
                continue
            others += [(words[1], layer, rect) for layer, rect in shapes if layer in analog_layers]
    except LayoutError as error:
        verdict.fail(str(error))
        return verdict.finish()
    verdict.note(f"{ANALOG_NET}: {len(analog)} shapes on {', '.join(sorted(analog_layers))}; "
                 f"{len(others)} shapes of other nets on those layers")

    # CONNECTIONS IN THE NETLIST
    monitors = [name for name, (master, _, _) in components.items() if master == MONITOR_MASTER]
    if len(monitors) != 1:
        verdict.fail(f"{len(monitors)} instances of {MONITOR_MASTER}, not one")
        return verdict.finish()
    monitor = monitors[0]
    for link in connections:
        instance, pin = (link + ("", ""))[:2]
        if instance == "*":
            users = sorted(name for name, (master, _, _) in components.items()
                           if pin in masters.get(master, {}).get("pins", {}) and master != MONITOR_MASTER)
            if users:
                verdict.fail(f"{ANALOG_NET} reaches pin {pin} of {len(users)} other instances, such as {users[0]}")
        elif instance == "PIN":
            verdict.note(f"{ANALOG_NET} has the block pin {pin}")
        elif (instance, pin) != (monitor, ANALOG_NET):
            verdict.fail(f"{ANALOG_NET} connects to {instance} {pin}")

    # PLACED GEOMETRY OF INSTANCES ON THE SUPPLY'S LAYERS
    master, origin, orientation = components[monitor]
    size = masters[master]["size"]
    monitor_pins = [(layer, place(rect, size, origin, orientation))
                    for layer, rect in masters[master]["pins"].get(ANALOG_NET, [])]
    if not monitor_pins:
        verdict.fail(f"the {MONITOR_MASTER} abstract has no {ANALOG_NET} pin")
        return verdict.finish()
    index = defaultdict(list)
    for net, layer, rect in others:
        for key in buckets(rect):
            index[key].append((f"net {net}", layer, rect))
    for name, (master_name, origin, orientation) in components.items():
        master = masters.get(master_name)
        if master is None:
            verdict.fail(f"no abstract for {master_name} of {name}")
            continue
        shapes = [(f"pin {pin}", layer, rect) for pin, rects in master["pins"].items() for layer, rect in rects
                  if not (name == monitor and pin == ANALOG_NET)]
        shapes += [("obstruction", layer, rect) for layer, rect in master["obstructions"]]
        for what, layer, rect in shapes:
            if layer not in analog_layers:
                continue
            placed = place(rect, master["size"], origin, orientation)
            for key in buckets(placed):
                index[key].append((f"{name} {what}", layer, placed))

    # TOUCHES
    touched = defaultdict(int)
    for layer, rect in analog:
        seen = set()
        for key in buckets(rect):
            for owner, other_layer, other in index.get(key, []):
                if other_layer == layer and touches(rect, other) and (owner, other) not in seen:
                    seen.add((owner, other))
                    touched[(owner, layer)] += 1
    for (owner, layer), count in sorted(touched.items()):
        verdict.fail(f"{ANALOG_NET} touches {owner} on {layer} ({count} places)")

    # BUMPS AND MONITOR PINS
    top_layer = max(analog_layers, key=lambda layer: list(layers).index(layer))
    for net, x, y in bumps:
        area = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        under = [rect for layer, rect in analog if layer == top_layer and touches(rect, area)]
        if net == ANALOG_NET and not under:
            verdict.fail(f"no {ANALOG_NET} {top_layer} shape under its bump at ({x}, {y})")
        elif net != ANALOG_NET and under:
            verdict.fail(f"{ANALOG_NET} runs on {top_layer} under the {net} bump at ({x}, {y})")
    analog_bumps = [(x, y) for net, x, y in bumps if net == ANALOG_NET]
    if len(analog_bumps) != 2:
        verdict.fail(f"{len(analog_bumps)} {ANALOG_NET} bumps listed, not two")
    for layer, rect in monitor_pins:
        if not any(shape_layer == layer and touches(rect, shape) for shape_layer, shape in analog):
            verdict.fail(f"the {ANALOG_NET} pin of {monitor} at {rect} on {layer} is not reached")

    # ONE PIECE
    # Shapes join where they touch on a layer; the monitor's pins join through
    # the monitor, and the bumps through the package.
    anchors = [(layer, rect) for layer, rect in monitor_pins]
    anchors += [(top_layer, (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)) for x, y in analog_bumps]
    nodes = analog + anchors
    parent = list(range(len(nodes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    grid = defaultdict(list)
    for i, (layer, rect) in enumerate(nodes):
        for key in buckets(rect):
            grid[key].append(i)
    for members in grid.values():
        for a in members:
            for b in members:
                if a < b and nodes[a][0] == nodes[b][0] and touches(nodes[a][1], nodes[b][1]):
                    parent[root(a)] = root(b)
    # A cut joins the metals under and over it.
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    for i, (layer, rect) in enumerate(analog):
        if layers.get(layer, {}).get("type") != "CUT":
            continue
        position = order.index(layer)
        metals = order[max(position - 1, 0):position] + order[position + 1:position + 2]
        for key in buckets(rect):
            for j in grid[key]:
                if nodes[j][0] in metals and touches(rect, nodes[j][1]):
                    parent[root(i)] = root(j)
    monitor_nodes = range(len(analog), len(analog) + len(monitor_pins))
    for i in monitor_nodes:
        parent[root(i)] = root(len(analog))
    for i in range(len(analog) + len(monitor_pins), len(nodes)):
        parent[root(i)] = root(len(analog))
    pieces = {root(i) for i in range(len(nodes))}
    if len(pieces) != 1:
        verdict.fail(f"{ANALOG_NET} is in {len(pieces)} pieces, not one from its bumps to the monitor")
    verdict.note(f"{ANALOG_NET} reaches {len(monitor_pins)} monitor pin shapes and {len(analog_bumps)} bumps "
                 f"in {len(pieces)} piece(s), read from {args.def_file}")
    return verdict.finish()


# STATIC DROP
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drop(verdict, run, net):
    """The sign-off run's static drop on one net, in percent, or None."""
    report = Path(run) / "report.json"
    if not report.exists():
        verdict.fail(f"{report} missing")
        return None
    data = json.loads(report.read_text())
    # The layout's folder under build/ is the run's name where the run read a
    # DEF there (a metal fix), and else the top's cell name, which the grade's
    # configuration shares with the statement's.
    inputs = data.get("inputs", {})
    names = [data[key] for key in ("name", "top") if key in data] + [Path(run).name]
    level = next((name for name in names if f"build/{name}/6_final.def" in inputs), names[0])
    final_def = Path("build") / level / "6_final.def"
    recorded = inputs.get(str(final_def))
    if recorded is None or not final_def.exists() or recorded != sha256(final_def):
        verdict.fail(f"{report} was not run on the current {final_def}")
        return None
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    item = next((item for item in items if item.get("name") == f"drop/{net}"), None)
    if item is None:
        reasons = "; ".join(item.get("text", "") for item in items)[:200]
        verdict.fail(f"{report}: no drop/{net} figure ({reasons or 'the ir check did not run'})")
        return None
    match = re.match(r"\s*(-?[0-9.eE+-]+)\s*%", item.get("text", ""))
    if item.get("status") not in ("pass", "fail") or match is None:
        verdict.fail(f"{report}: drop/{net} is {item.get('status')}: {item.get('text')}")
        return None
    verdict.note(f"{level} {net}: {item.get('text')} ({report})")
    return float(match.group(1))


def ir(args):
    verdict = Verdict("IR drop budget")
    analog = drop(verdict, args.top, ANALOG_NET)
    if analog is not None:
        text = f"{ANALOG_NET} drops {analog:.3f}% at the top (at most {ANALOG_DROP_LIMIT:g}%)"
        verdict.fail(text) if analog > ANALOG_DROP_LIMIT else verdict.note(text)
    top = drop(verdict, args.top, "VDD")
    partitions = [(drop(verdict, run, "VDD"), run) for run in args.partition]
    if top is not None and partitions and all(value is not None for value, _ in partitions):
        worst, run = max(partitions)
        total = top + worst
        text = (f"VDD drops {top:.3f}% at the top and {worst:.3f}% in {Path(run).name}, "
                f"{total:.3f}% over the levels (at most {CORE_DROP_LIMIT:g}%)")
        verdict.fail(text) if total > CORE_DROP_LIMIT else verdict.note(text)
    elif not args.partition:
        verdict.fail("no partition's sign-off run was given")
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    isolation = commands.add_parser("vdda")
    isolation.add_argument("def_file")
    isolation.add_argument("--bumps", required=True)
    isolation.add_argument("--lef", nargs="+", required=True)
    budget = commands.add_parser("ir")
    budget.add_argument("--top", required=True)
    budget.add_argument("--partition", nargs="+", default=[])
    args = parser.parse_args()
    return vdda(args) if args.check == "vdda" else ir(args)


if __name__ == "__main__":
    sys.exit(main())
