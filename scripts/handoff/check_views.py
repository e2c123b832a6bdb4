#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

from lef import Abstract
from liberty import LibertyError, cell_pins, parse

# GDS records
BGNLIB, BGNSTR, STRNAME, BOUNDARY, PATH, SREF, AREF, TEXT, SNAME, BOX = 0x0102, 0x0502, 0x0606, 0x0800, \
    0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1206, 0x2D00
SHAPES = {BOUNDARY, PATH, TEXT, BOX}
REFERENCES = {SREF, AREF}
# Cells that this kit gives no layout: the SRAM's and the monitor's.
EMPTY_CELLS = ("fakeram_256x128", "procmon")
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]


class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures.append(text)


def netlist_ports(path, module):
    """Every bit of the module's ports, from its declarations."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.MULTILINE)
    if start is None:
        raise ValueError(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body,
                                              re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    return ports


def gds_cells(path):
    """{cell: [shapes, references]}, {referenced cell: count}, and whether any BGNLIB or BGNSTR record holds a date."""
    cells = {}
    referenced = {}
    dated = False
    current = None
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: a record of length {length} at byte {position}")
        payload = data[position + 4:position + length]
        if kind in (BGNLIB, BGNSTR) and any(struct.unpack(f">{len(payload) // 2}h", payload)):
            dated = True
        elif kind == STRNAME:
            current = payload.rstrip(b"\0").decode()
            cells[current] = [0, 0]
        elif current is not None and kind in SHAPES:
            cells[current][0] += 1
        elif current is not None and kind in REFERENCES:
            cells[current][1] += 1
        elif kind == SNAME:
            name = payload.rstrip(b"\0").decode()
            referenced[name] = referenced.get(name, 0) + 1
        position += length
    return cells, referenced, dated


def bump_sites(path):
    return [(net, float(x), float(y)) for net, x, y in
            re.findall(r"\{(VDD|VSS|VDDA)\s+([\d.]+)\s+([\d.]+)\}", Path(path).read_text())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cell", default="clt_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    verdict = Verdict()

    try:
        ports = netlist_ports(args.netlist, args.cell)
        abstract = Abstract(folder / f"{args.cell}.lef")
        cells, referenced, dated = gds_cells(folder / f"{args.cell}.gds")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("hand-off views: FAIL")
        return 1

    # PORTS
    # The netlist, the abstract and every timing view name the same ports.
    lef_pins = set(abstract.signal_pins())
    verdict.check(lef_pins == ports, f"abstract: {len(lef_pins)} signal pins against {len(ports)} netlist ports"
                  + (f", differing in {sorted(lef_pins ^ ports)[:5]}" if lef_pins != ports else ""))
    for corner in args.corners:
        try:
            _, pins = cell_pins(parse(folder / f"{args.cell}_{corner}.lib"), args.cell)
        except (LibertyError, OSError) as error:
            verdict.check(False, f"{corner} view: {error}")
            continue
        verdict.check(set(pins) == ports, f"{corner} view: {len(pins)} pins against {len(ports)} netlist ports"
                      + (f", differing in {sorted(set(pins) ^ ports)[:5]}" if set(pins) != ports else ""))
    inside = [name for name, pin in abstract.signal_pins().items()
              if any(abstract.edge(shape) == "inside" for port in pin["ports"] for shape in port)]
    verdict.check(not inside, f"abstract: every signal pin lies on the die's edge{f', not {inside[:5]}' if inside else ''}")

    verdict.check(not abstract.symmetry, "abstract: no symmetry, so the block can be placed R0 only"
                  + (f", not {' '.join(abstract.symmetry)}" if abstract.symmetry else ""))

    # OBSTRUCTIONS AND KEEP-OUT
    width, height = abstract.size
    whole = {layer for layer, x0, y0, x1, y1 in abstract.obstructions
             if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height}
    open_layers = [layer for layer in BLOCKED_LAYERS if layer not in whole]
    verdict.check(not open_layers, f"abstract: M1 to M7 blocked over the whole die{f', not {open_layers}' if open_layers else ''}")
    monitor, halo, *box, layers, orientation = Path(args.keepout).read_text().strip().split("\t")
    box = tuple(float(value) for value in box)
    missing = [layer for layer in layers.split()
               if not any(entry[0] == layer and entry[1:] == box for entry in abstract.obstructions)]
    verdict.check(not missing, f"abstract: keep-out of {monitor} blocked on its own on {layers}"
                  + (f", missing on {missing}" if missing else ""))

    # SUPPLY PINS
    # Every bump site has a port of its net, under its pad, and VDDA has no other.
    sites = bump_sites(args.bumps)
    verdict.check(bool(sites), f"{len(sites)} bump sites read from {args.bumps}")
    pad = float(re.search(r"set bump_pad\s+([\d.]+)", Path(args.bumps).read_text()).group(1))
    for net in ("VDD", "VSS", "VDDA"):
        pin = abstract.pins.get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            verdict.check(False, f"abstract: no supply pin {net}")
            continue
        expected = [(x, y) for name, x, y in sites if name == net]
        found = []
        for port in pin["ports"]:
            centres = {((x0 + x1) / 2, (y0 + y1) / 2) for layer, x0, y0, x1, y1 in port}
            found.append(next(((x, y) for x, y in expected
                               if all(abs(cx - x) <= pad / 2 and abs(cy - y) <= pad / 2 for cx, cy in centres)), None))
        for x, y in expected:
            if (x, y) not in found:
                verdict.check(False, f"abstract: {net} has no port at the bump ({x:g}, {y:g})")
        stray = found.count(None)
        verdict.check(stray == 0 and len(found) == len(expected),
                      f"abstract: {net} has {len(found)} ports for {len(expected)} bumps, {stray} away from them")

    # GDS
    verdict.check(not dated, "GDS: no date in its library and cell headers")
    verdict.check(args.cell in cells and cells[args.cell][1] > 0, f"GDS: top cell {args.cell} places cells")
    for partition in ("clt_front", "clt_way"):
        shapes = cells.get(partition, [0, 0])
        verdict.check(sum(shapes) > 0, f"GDS: {partition} has its layout ({shapes[0]} shapes, {shapes[1]} cells)")
    # The kit and the sensor team give these no layout. They are placed by
    # name and left undefined, so that the chip's merge fills them.
    for name in EMPTY_CELLS:
        verdict.check(referenced.get(name, 0) > 0 and cells.get(name, [0, 0]) == [0, 0],
                      f"GDS: {name} placed by name ({referenced.get(name, 0)} references), with no layout of its own")

    print(f"hand-off views: {'FAIL' if verdict.failures else 'PASS'}")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
