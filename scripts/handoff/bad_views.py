#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    """The index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shifted_arc(args):
    """The view with every value of one pin's arc moved by the given time."""
    text = Path(args.view).read_text()
    pin_start = text.find(f'pin("{args.pin}")')
    if pin_start < 0:
        sys.exit(f"ERROR: {args.view} has no pin {args.pin}")
    pin_end = block_end(text, pin_start)
    for match in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = block_end(text, start)
        group = text[start:end]
        if f"timing_type : {args.type};" not in group:
            continue
        moved = re.sub(r'values\(([^;]*)\);',
                       lambda values: re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                             lambda number: f"{float(number.group()) + args.shift:g}",
                                             values.group()), group)
        Path(args.out).write_text(text[:start] + moved + text[end:])
        print(f"wrote {args.out}: {args.type} of {args.pin} moved by {args.shift:+g} ps")
        return 0
    sys.exit(f"ERROR: pin {args.pin} has no {args.type} arc")


def reset_arc(args):
    """The view with a combinational arc from a reset port added to an output."""
    text = Path(args.view).read_text()
    pin_start = text.find(f'pin("{args.pin}")')
    if pin_start < 0:
        sys.exit(f"ERROR: {args.view} has no pin {args.pin}")
    pin_end = block_end(text, pin_start)
    arc = (f'\n      timing() {{\n        related_pin : "{args.reset}";\n        timing_sense : positive_unate;\n'
           f'        timing_type : combinational;\n      }}\n    ')
    Path(args.out).write_text(text[:pin_end - 1] + arc + text[pin_end - 1:])
    print(f"wrote {args.out}: {args.pin} with an arc from {args.reset}")
    return 0


def missing_site(args):
    """The abstract without the first port of one supply pin."""
    lines = Path(args.abstract).read_text().splitlines()
    start = lines.index(f"  PIN {args.net}")
    port = next(index for index in range(start, len(lines)) if lines[index].strip() == "PORT")
    end = next(index for index in range(port, len(lines)) if lines[index].strip() == "END")
    Path(args.out).write_text("\n".join(lines[:port] + lines[end + 1:]) + "\n")
    print(f"wrote {args.out}: {args.net} without the port at lines {port + 1} to {end + 1}")
    return 0


def thinned_parasitics(args):
    """The SPEF without its first nets inside the block.

    Nets of the block's ports are kept: the top's own SPEF annotates them in
    the flat timing, so dropping them would show nothing.
    """
    lines = Path(args.spef).read_text().splitlines()
    names = {}
    ports = set()
    section = None
    for line in lines:
        words = line.split()
        if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
            section = words[0]
            continue
        if not words or line.startswith("*D_NET"):
            section = None if line.startswith("*D_NET") else section
            continue
        if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            ports.add(names.get(words[0], words[0]))
    if not ports:
        sys.exit(f"ERROR: {args.spef} names no ports")
    out = []
    dropped = 0
    skipping = False
    for line in lines:
        if line.startswith("*D_NET") and dropped < args.nets and \
                names.get(line.split()[1], line.split()[1]) not in ports:
            skipping = True
            dropped += 1
        if not skipping:
            out.append(line)
        elif line.startswith("*END"):
            skipping = False
    if dropped < args.nets:
        sys.exit(f"ERROR: {args.spef} has only {dropped} nets inside the block")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"wrote {args.out}: {args.spef} without its first {dropped} nets inside the block")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arc = commands.add_parser("arc")
    arc.add_argument("view")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--type", required=True)
    arc.add_argument("--shift", type=float, required=True)
    arc.add_argument("--out", required=True)
    reset = commands.add_parser("reset-arc")
    reset.add_argument("view")
    reset.add_argument("--pin", required=True)
    reset.add_argument("--reset", required=True)
    reset.add_argument("--out", required=True)
    site = commands.add_parser("site")
    site.add_argument("abstract")
    site.add_argument("--net", required=True)
    site.add_argument("--out", required=True)
    parasitics = commands.add_parser("parasitics")
    parasitics.add_argument("spef")
    parasitics.add_argument("--nets", type=int, required=True)
    parasitics.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"arc": shifted_arc, "reset-arc": reset_arc, "site": missing_site, "parasitics": thinned_parasitics}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
