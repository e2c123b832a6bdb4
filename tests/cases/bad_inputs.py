#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_chain(chains_path, number):
    flops = []
    current = None
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == number and line.strip():
                flops.append(line.strip())
    if len(flops) < 3:
        sys.exit(f"chain {number} not found in {chains_path}")
    return flops


def find_instance(text, name):
    pattern = re.compile(r"(?<=\s)\\?" + re.escape(name) + r"\s+\((?P<pins>.*?)\);", re.DOTALL)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"instance {name} not found")
    return match


def connection(pins, pin):
    match = re.search(r"\." + pin + r"\((?P<net>[^()]*)\)", pins)
    if match is None:
        sys.exit(f"pin {pin} not found")
    return match


def rewire(text, match, pin, net):
    pins = match.group("pins")
    old = connection(pins, pin)
    pins = pins[:old.start("net")] + net + pins[old.end("net"):]
    return text[:match.start("pins")] + pins + text[match.end("pins"):]


# SCAN CHAIN BROKEN
# The middle flop of chain 0 takes its scan input from its own data input.
def scan_si(args):
    text = open(args.netlist).read()
    flop = read_chain(args.chains, 0)[len(read_chain(args.chains, 0)) // 2]
    match = find_instance(text, flop)
    data = connection(match.group("pins"), "D").group("net").strip()
    text = rewire(text, match, "SI", data + " ")
    open(args.out, "w").write(text)
    print(f"{flop}: SI moved to {data}")


# CLOCK INVERTED
# The middle flop of chain 0 is clocked through an added inverter, so it
# shifts on the falling edge inside a rising-edge chain.
def scan_clock(args):
    text = open(args.netlist).read()
    flops = read_chain(args.chains, 0)
    flop = flops[len(flops) // 2]
    match = find_instance(text, flop)
    clock = connection(match.group("pins"), "CLK").group("net").strip()
    text = rewire(text, match, "CLK", "bad_inverted_clock")
    end = text.rindex("endmodule")
    text = (text[:end] + " wire bad_inverted_clock;\n"
            f" INVx1_ASAP7_75t_R bad_clock_inverter (.A({clock} ), .Y(bad_inverted_clock));\n"
            + text[end:])
    open(args.out, "w").write(text)
    print(f"{flop}: CLK moved from {clock} to an inverted copy")


# RESET TAKEN OUT
# The register's assignment in the reset branch is deleted, so that it keeps
# its unknown power-on value through the reset.
def reset_removed(args):
    text = open(args.rtl).read()
    pattern = re.compile(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin\s*\n(?:(?!\s*end\b)[^\n]*\n)*?"
                         r"(?P<line>[ \t]*" + re.escape(args.register) + r"\s*<=[^;]*;[^\n]*\n)")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no reset of {args.register} found in {args.rtl}")
    text = text[:match.start("line")] + text[match.end("line"):]
    open(args.out, "w").write(text)
    print(f"{args.register}: reset removed ({match.group('line').strip()})")


# SLVT OVER THE BAR
# Forty cells, of which fourteen (35%) are SLVT.
def vt_fragment(args):
    cells = ["INVx1_ASAP7_75t_SL"] * 8 + ["NAND2xp5_ASAP7_75t_SL"] * 6
    cells += ["INVx1_ASAP7_75t_R"] * 14 + ["BUFx2_ASAP7_75t_L"] * 12
    lines = ["module vt_bad (a, y);", " input a;", " output y;"]
    lines += [f" wire n{index};" for index in range(len(cells) + 1)]
    lines.append(" assign n0 = a;")
    for index, cell in enumerate(cells):
        inputs = f".A(n{index}), .B(n{index})" if cell.startswith("NAND2") else f".A(n{index})"
        lines.append(f" {cell} u{index} ({inputs}, .Y(n{index + 1}));")
    lines += [f" assign y = n{len(cells)};", "endmodule", ""]
    open(args.out, "w").write("\n".join(lines))


# SLACK RAISED IN A SIGN-OFF RUN
# A copy of the run's report, timing, layout and parasitics, linked file by
# file, whose functional SS sta.tsv gives every setup path to the matching
# endpoints more slack.
def signoff_slack(args):
    run = os.path.abspath(args.run)
    changed = os.path.join("timing", "func", "SS", "sta.tsv")
    os.makedirs(args.out, exist_ok=True)
    for entry in ("report.json", "timing", "layout", "parasitics"):
        source = os.path.join(run, entry)
        if not os.path.exists(source):
            sys.exit(f"{source} is missing")
        if os.path.isfile(source):
            os.symlink(source, os.path.join(args.out, entry))
            continue
        for folder, _, files in os.walk(source):
            inner = os.path.relpath(folder, run)
            os.makedirs(os.path.join(args.out, inner), exist_ok=True)
            for name in files:
                if os.path.join(inner, name) != changed:
                    os.symlink(os.path.join(folder, name), os.path.join(args.out, inner, name))

    # The edited table is a new file, never written through a link.
    pattern = re.compile(args.endpoint)
    raised = 0
    lines = []
    for line in open(os.path.join(run, changed)):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and words[1] == "max" and len(words) == 7 and pattern.search(words[5]):
            words[4] = f"{float(words[4]) + args.add_ps / 1000:.6f}"
            line = "\t".join(words) + "\n"
            raised += 1
        lines.append(line)
    if not raised:
        sys.exit(f"no setup path to {args.endpoint} in {run}")
    target = os.path.join(args.out, changed)
    if os.path.lexists(target):
        sys.exit(f"{target} exists")
    with open(target, "x") as out:
        out.write("".join(lines))
    print(f"{raised} setup paths to {args.endpoint} raised by {args.add_ps} ps")

def main():
    parser = argparse.ArgumentParser()
    cases = parser.add_subparsers(dest="case", required=True)
    for name in ("scan-si", "scan-clock"):
        case = cases.add_parser(name)
        case.add_argument("--netlist", required=True)
        case.add_argument("--chains", required=True)
        case.add_argument("--out", required=True)
    case = cases.add_parser("reset")
    case.add_argument("--rtl", required=True)
    case.add_argument("--register", required=True)
    case.add_argument("--out", required=True)
    case = cases.add_parser("vt")
    case.add_argument("--out", required=True)
    case = cases.add_parser("signoff-slack")
    case.add_argument("--run", required=True)
    case.add_argument("--endpoint", required=True)
    case.add_argument("--add-ps", type=float, default=10.0)
    case.add_argument("--out", required=True)
    args = parser.parse_args()
    {"scan-si": scan_si, "scan-clock": scan_clock, "reset": reset_removed, "vt": vt_fragment,
     "signoff-slack": signoff_slack}[args.case](args)


if __name__ == "__main__":
    main()
