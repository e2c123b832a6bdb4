#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from liberty import LibertyError, arcs, parse

# A view arc may differ from the routed block's flat timing by this much, in
# ps. The view times the partitions by their own views, while the flat
# session reads their netlists and parasitics. The slow view of top-r8 agreed
# within 7.7 ps on every arc.
TOLERANCE = 10.0

CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TREE = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
# Clock pin checks that are no port arcs of the data.
CLOCK_CHECKS = ("min_pulse_width", "minimum_period")


class CannotRun(Exception):
    pass


def load_view(path, cell):
    try:
        library = parse(path)
        return arcs(library, cell)
    except (LibertyError, OSError) as error:
        raise CannotRun(str(error)) from None


# REQUESTS
def requests(args):
    pins, found = load_view(args.view, args.cell)
    lines = []
    timed = {arc.pin for arc in found if arc.kind not in CLOCK_CHECKS}
    for arc in found:
        if arc.kind in CLOCK_TREE or arc.kind in CLOCK_CHECKS:
            continue
        if arc.kind not in CONSTRAINTS and arc.kind not in EDGES and arc.kind != "combinational":
            raise CannotRun(f"{args.view}: pin {arc.pin} has an arc of type {arc.kind!r}, which the check cannot time")
        lines.append(request_key(arc))
    clocks = {arc.pin for arc in found if arc.kind in CLOCK_TREE or arc.kind in CLOCK_CHECKS}
    for name in sorted(pins):
        if name not in timed and name not in clocks:
            lines.append(("none", name, "", ""))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join("\t".join(line) + "\n" for line in sorted(set(lines))))
    print(f"{args.out}: {len(set(lines))} requests from {args.view}")
    return 0


# COMPARISON
def read_flat(path):
    if not Path(path).exists():
        raise CannotRun(f"{path} is missing: the timing session did not run")
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    if not rows or rows[-1] != ["done"]:
        raise CannotRun(f"{path} is incomplete: the timing session did not finish")
    flat, paths, trees = {}, {}, {}
    unannotated = [row for row in rows if row[0] == "unannotated"]
    if len(unannotated) != 1 or not unannotated[0][1:2] or not unannotated[0][1].isdigit():
        raise CannotRun(f"{path} gives no count of drivers without parasitics")
    if int(unannotated[0][1]) > 0:
        raise CannotRun(f"{path}: {unannotated[0][1]} loaded drivers have no parasitics in the flat timing")
    for row in rows[:-1]:
        if row[0] == "unannotated":
            continue
        if row[0] == "none" and len(row) == 4:
            paths[row[1]] = paths.get(row[1], 0) + int(row[3])
        elif row[0] == "clock_tree" and len(row) == 5:
            trees[(row[1], row[2])] = (float(row[3]), float(row[4]))
        elif len(row) == 5 and row[4] == "none":
            flat[tuple(row[:4])] = None
        elif len(row) == 6:
            flat[tuple(row[:4])] = (float(row[4]), row[5])
        else:
            raise CannotRun(f"{path}: unparsed line {row!r}")
    return flat, paths, trees


def view_value(arc, load):
    """The arc at ideal slews and the given total output load: the worse of rise and fall."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    names = ("rise_constraint", "fall_constraint") if arc.kind in CONSTRAINTS else ("cell_rise", "cell_fall")
    values = [arc.tables[name].at(**point) for name in names if name in arc.tables]
    if not values:
        return None
    return min(values) if arc.early else max(values)


def request_key(arc):
    if arc.kind in CONSTRAINTS:
        kind, edge = CONSTRAINTS[arc.kind]
        return (kind, arc.pin, arc.related, edge)
    if arc.kind in EDGES:
        return ("early" if arc.early else "late", arc.pin, arc.related, EDGES[arc.kind])
    return ("combinational_early" if arc.early else "combinational_late", arc.pin, "", arc.related)


def compare(args):
    failures = []
    try:
        pins, found = load_view(args.view, args.cell)
        flat, paths, trees = read_flat(args.flat)
    except CannotRun as error:
        print(f"FAIL  {error}")
        print(f"port arcs {args.corner}: FAIL")
        return 1

    # PORT ARCS
    # An output's tables count the load from the block's own net on, so the
    # flat timing at no outside load is the view at the pin's capacitance.
    worst = {}
    compared = 0
    for arc in found:
        if arc.kind in CLOCK_CHECKS or arc.kind in CLOCK_TREE:
            continue
        key = request_key(arc)
        kind = key[0]
        load = float(pins[arc.pin].attributes.get("capacitance", 0.0))
        model = view_value(arc, load)
        where = f"{args.corner} {kind} {arc.pin} to {arc.related} ({arc.kind})"
        if model is None:
            failures.append(f"{where}: the view's arc has no table")
            continue
        if key not in flat:
            failures.append(f"{where}: the flat session gave no result")
            continue
        if flat[key] is None:
            failures.append(f"{where}: view {model:.1f} ps, but the flat timing has no such path")
            continue
        measured, through = flat[key]
        difference = model - measured
        compared += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, arc.pin, model, measured, through)
        if abs(difference) > args.tolerance:
            failures.append(f"{where}: view {model:.1f} ps, flat {measured:.1f} ps ({difference:+.1f}, "
                            f"over {args.tolerance:g}), through {through}")

    # Pins that carry no arc must start or end no path either.
    for name, count in sorted(paths.items()):
        if count:
            failures.append(f"{args.corner} {name}: the view has no arc, but the flat timing has a path")

    # CLOCK TREES
    rows = []
    for arc in found:
        if arc.kind not in CLOCK_TREE:
            continue
        side = CLOCK_TREE[arc.kind]
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            where = f"{args.corner} {arc.kind} of {arc.pin}, {edge}"
            if table not in arc.tables:
                failures.append(f"{where}: the view has no {table} table")
                continue
            if (arc.pin, edge) not in trees:
                failures.append(f"{where}: the flat session found no register on {arc.pin}")
                continue
            model = arc.tables[table].at(input_net_transition=0.0)
            measured = trees[(arc.pin, edge)][0 if side == "early" else 1]
            rows.append([args.corner, f"{arc.kind} ({edge})", arc.pin, f"{model:.1f}", f"{measured:.1f}",
                         f"{model - measured:+.1f}", "registers"])
            compared += 1
            if abs(model - measured) > args.tolerance:
                failures.append(f"{where}: view {model:.1f} ps, flat {measured:.1f} ps, over {args.tolerance:g}")

    for kind, (difference, pin, model, measured, through) in sorted(worst.items()):
        rows.append([args.corner, kind, pin, f"{model:.1f}", f"{measured:.1f}", f"{difference:+.1f}", through])
    header = ["corner", "arc", "pin (largest difference)", "view (ps)", "flat (ps)", "difference", "flat path through"]
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print(f"{compared} arcs compared within {args.tolerance:g} ps, {len(paths)} pins without arcs checked for paths")
    if compared == 0:
        failures.append(f"{args.corner}: no arc was compared")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    print(f"port arcs {args.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# RESET ARCS
# An output that a reset port reaches without a register between would fall
# at any phase of its clock, so no output may have an arc from one.
def reset_arcs(args):
    pins, found = load_view(args.view, args.cell)
    for name in args.resets:
        if name not in pins:
            raise CannotRun(f"{args.view}: no pin {name}")
    outputs = {name for name, pin in pins.items() if pin.attributes.get("direction") == "output"}
    if not outputs:
        raise CannotRun(f"{args.view}: no output pins")
    failures = [f"{arc.pin} has a {arc.kind or 'combinational'} arc from {arc.related}"
                for arc in found if arc.pin in outputs and arc.related in args.resets]
    print(f"{len(outputs)} outputs checked for arcs from {', '.join(args.resets)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"reset arcs {Path(args.view).name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    request = commands.add_parser("requests")
    request.add_argument("view")
    request.add_argument("--cell", default="clt_top")
    request.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("view")
    check.add_argument("flat")
    check.add_argument("--cell", default="clt_top")
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, default=TOLERANCE)
    resets = commands.add_parser("reset-arcs")
    resets.add_argument("view")
    resets.add_argument("--cell", default="clt_top")
    resets.add_argument("--resets", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return {"requests": requests, "compare": compare, "reset-arcs": reset_arcs}[args.command](args)
    except CannotRun as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
