#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER"}
ROUTING = re.compile(r"^M\d+$")


def sections(text):
    """Header lines, VIA blocks by name, the MACRO's own lines, its PIN blocks and its OBS lines."""
    lines = text.splitlines()
    header, vias, macro, pins, obstructions = [], {}, [], {}, []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["VIA"] and len(words) == 2:
            end = lines.index(f"END {words[1]}", index)
            vias[words[1]] = lines[index:end + 1]
            index = end + 1
            continue
        if words[:1] == ["MACRO"]:
            name = words[1]
            index += 1
            while lines[index].strip() != f"END {name}":
                words = lines[index].split()
                if words[:1] == ["PIN"]:
                    end = next(i for i in range(index, len(lines)) if lines[i].split() == ["END", words[1]])
                    pins[words[1]] = lines[index:end + 1]
                    index = end + 1
                elif words[:1] == ["OBS"]:
                    end = next(i for i in range(index, len(lines)) if lines[i].strip() == "END")
                    obstructions = lines[index + 1:end]
                    index = end + 1
                else:
                    macro.append(lines[index])
                    index += 1
            index += 1
            continue
        if line.strip() and line.strip() != "END LIBRARY":
            header.append(line)
        index += 1
    return header, vias, macro, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="the router's abstract of the block")
    parser.add_argument("--sites", required=True, help="bump sites: net, bump x and y, layer, rectangle")
    parser.add_argument("--keepout", required=True, help="monitor, halo, rectangle, blocked layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, vias, macro, pins, obstructions = sections(Path(args.raw).read_text())
    size = next((line.split() for line in macro if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit(f"ERROR: {args.raw} gives the block no SIZE")
    width, height = float(size[1]), float(size[3])
    name = next(line.split()[1] for line in macro if line.split()[:1] == ["FOREIGN"])

    # OBSTRUCTIONS
    # Routing layers only, each cut to the die. The blocked layers must cover
    # the whole die, or a chip-level wire could cross the block.
    blocked = []
    layer = None
    for line in obstructions:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer and ROUTING.match(layer):
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            blocked.append((layer, max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)))
    whole = {layer for layer, x0, y0, x1, y1 in blocked if (x0, y0, x1, y1) == (0.0, 0.0, width, height)}
    monitor, halo, *box, layers, orientation = Path(args.keepout).read_text().strip().split("\t")
    keepout_layers = layers.split()
    missing = [layer for layer in keepout_layers if layer not in whole]
    if missing:
        sys.exit(f"ERROR: {', '.join(missing)} not blocked over the whole die in {args.raw}")

    # SUPPLY PINS
    # One port a bump, the M9 straps of its net under the pad.
    sites = {}
    for line in Path(args.sites).read_text().splitlines():
        net, bump_x, bump_y, layer, *rectangle = line.split("\t")
        sites.setdefault(net, {}).setdefault((float(bump_x), float(bump_y)), []).append((layer, rectangle))
    if set(sites) != set(SUPPLIES):
        sys.exit(f"ERROR: bump sites for {sorted(sites)}, not {sorted(SUPPLIES)}")

    out = list(header)
    kept_pins = [name for name in pins if name not in SUPPLIES]
    used_vias = {word for pin in kept_pins for line in pins[pin] for word in line.split() if word in vias}
    for via in sorted(used_vias):
        out += vias[via] + [""]
    out.append(f"MACRO {name}")
    # No symmetry is given, so that a placer can put the block only at R0.
    # Any other orientation moves the monitor off 65% across and 40% up.
    out += [line for line in macro if line.split()[:1] != ["SYMMETRY"]]
    for pin in kept_pins:
        out += pins[pin]
    for net, use in SUPPLIES.items():
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for (bump_x, bump_y), shapes in sorted(sites[net].items()):
            out.append(f"    # bump at {bump_x:.2f} {bump_y:.2f}")
            out.append("    PORT")
            for layer, (x0, y0, x1, y1) in shapes:
                out += [f"      LAYER {layer} ;", f"        RECT {x0} {y0} {x1} {y1} ;"]
            out.append("    END")
        out.append(f"  END {net}")

    out.append("  OBS")
    for layer in sorted({layer for layer, *_ in blocked}, key=lambda text: int(text[1:])):
        out.append(f"    LAYER {layer} ;")
        for entry in blocked:
            if entry[0] == layer:
                out.append(f"      RECT {entry[1]:g} {entry[2]:g} {entry[3]:g} {entry[4]:g} ;")
    # The keep-out is blocked again on its own, so that it stays blocked if
    # the rest of a layer is ever opened for chip-level wires.
    out.append(f"    # keep-out of {monitor}: its outline and a {float(halo):g} um cell-free halo,")
    out.append(f"    # no signal below M8 over it")
    for layer in keepout_layers:
        out.append(f"    LAYER {layer} ;")
        out.append(f"      RECT {' '.join(box)} ;")
    out.append("  END")
    out.append(f"END {name}")
    out.append("END LIBRARY")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"wrote {args.out}: {len(kept_pins)} signal pins, "
          + ", ".join(f"{net} at {len(sites[net])} bumps" for net in SUPPLIES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
