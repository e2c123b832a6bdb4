#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(?P<vt>R|L|SL)$")
KIT_CELL = re.compile(r"_ASAP7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class VtError(Exception):
    pass


def cells_of_def(path):
    cells = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise VtError(f"cannot read component line: {line.strip()}")
                cells.append(words[2])
    if declared is None:
        raise VtError(f"{path} has no COMPONENTS section")
    if declared != len(cells):
        raise VtError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def cells_of_netlist(path, top):
    modules = netlist.read(path)
    module = netlist.top_module(modules, top)
    return [instance.cell for instance in module.instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF of one level")
    parser.add_argument("--top", help="module to count in a netlist")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share, in percent")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.design):
            raise VtError(f"no file {args.design}")
        if args.design.endswith(".def"):
            cells = cells_of_def(args.design)
        else:
            cells = cells_of_netlist(args.design, args.top)
    except (VtError, netlist.NetlistError) as error:
        print(f"VT SHARE FAIL: {error}")
        sys.exit(1)

    # COUNT BY FLAVOUR
    # Macros and blocks have no flavour, and taps, fillers and decaps are
    # left out, so the share is of the logic cells alone.
    counts = Counter()
    skipped = Counter()
    unknown = set()
    for cell in cells:
        match = FLAVOUR.search(cell)
        if match is None:
            if KIT_CELL.search(cell):
                unknown.add(cell)
            else:
                skipped["macros and blocks"] += 1
        elif PHYSICAL.match(cell):
            skipped["taps, fillers and decaps"] += 1
        else:
            counts[match.group("vt")] += 1
    if unknown:
        print(f"VT SHARE FAIL: cells of no known flavour: {', '.join(sorted(unknown))}")
        sys.exit(1)
    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no standard cells in {args.design}")
        sys.exit(1)

    # REPORT
    print(f"{args.design}: {total} cells")
    for vt in ("R", "L", "SL"):
        print(f"  {NAMES[vt]:5s} {counts[vt]:7d}  {100.0 * counts[vt] / total:6.2f}%")
    for kind, count in sorted(skipped.items()):
        print(f"  not counted: {count} {kind}")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"VT SHARE FAIL: SLVT is {share:.2f}% of cells, over {args.limit:g}%")
        sys.exit(1)
    print(f"VT SHARE PASS: SLVT is {share:.2f}% of cells, within {args.limit:g}%")


if __name__ == "__main__":
    main()
