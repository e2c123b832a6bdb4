#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import cell_models  # noqa: E402
import netlist  # noqa: E402

OUTPUTS = ["hdr_ready", "res_valid", "upd_ready", "upd_credit", "scan_out",
           "apb_pready", "apb_pslverr", "mon_alarm"]
LOG_OUTPUT = re.compile(r"^XRESET output (\w+) checked (\d+) unknown (\d+) first (\d+) ps$")
LOG_CLEAR = re.compile(r"^XRESET hdr_ready rose (-?\d+) cycles after the release, (\d+) credits returned$")


class ResetError(Exception):
    pass


# FILE LISTS
def rtl_files(args):
    write_list(args.out, args.source + [args.testbench])


def netlist_files(args):
    modules = {}
    for path in [args.netlist] + args.block:
        if not os.path.isfile(path):
            raise ResetError(f"no netlist {path}")
        for name, module in netlist.read(path).items():
            modules.setdefault(name, module)
    top = netlist.top_module(netlist.read(args.netlist), "clt_top")
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    own = cell_models.read_pins(args.model)
    cells = {cell for cell in used if cell in own or cell_models.FLAVOUR.match(cell)}
    for block in sorted(used - cells):
        raise ResetError(f"{top.name} instantiates {block}, which has neither a netlist nor a model")
    _, extra = cell_models.model_set(cells, args.kit_dir, args.model)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    cells_file = os.path.join(os.path.dirname(args.out), "cells.v")
    with open(cells_file, "w") as handle:
        handle.write(extra + "\n")
    sources = cell_models.kit_files(args.kit_dir) + args.model + [cells_file]
    write_list(args.out, sources + [args.netlist] + args.block + [args.testbench])
    modelled = sorted(cells & set(own))
    print(f"{args.netlist} with {', '.join(args.block) or 'no blocks'}; models of {', '.join(modelled)}")


def write_list(path, sources):
    for source in sources:
        if not os.path.isfile(source):
            raise ResetError(f"no file {source}")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")


# VERDICT
def judge(args):
    if not os.path.isfile(args.log):
        raise ResetError(f"no simulation log {args.log}")
    results = {}
    clear = None
    verdicts = []
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            match = LOG_OUTPUT.match(line)
            if match:
                results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
                continue
            match = LOG_CLEAR.match(line)
            if match:
                clear = (int(match.group(1)), int(match.group(2)))
            elif line in ("XRESET PASS", "XRESET FAIL"):
                verdicts.append(line)
    failures = []
    for name in OUTPUTS:
        if name not in results:
            failures.append(f"{name}: no result in the log")
            continue
        checked, unknown, first = results[name]
        state = "ok" if checked > 0 and unknown == 0 else "FAIL"
        where = f", first at {first / 1000:.3f} ns" if unknown else ""
        print(f"{name:12s} {checked:5d} samples, {unknown:4d} unknown{where}: {state}")
        if state != "ok":
            failures.append(f"{name} unknown in {unknown} of {checked} samples")
    if clear is None or clear[0] < 0:
        failures.append("hdr_ready never rose, so the run did not cover the end of the clear")
    else:
        print(f"hdr_ready rose {clear[0]} cycles after the release; {clear[1]} credits returned")
    if verdicts != ["XRESET PASS"]:
        failures.append(f"testbench verdict {verdicts or 'missing'}")
    if failures:
        raise ResetError("\n".join(failures))
    print(f"XRESET PASS {args.label}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("rtl-files")
    step.add_argument("--source", action="append", default=[])
    step.add_argument("--testbench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("netlist-files")
    step.add_argument("--netlist", required=True)
    step.add_argument("--block", action="append", default=[])
    step.add_argument("--kit-dir", required=True)
    step.add_argument("--model", action="append", default=[])
    step.add_argument("--testbench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        {"rtl-files": rtl_files, "netlist-files": netlist_files, "judge": judge}[args.command](args)
    except (ResetError, netlist.NetlistError, cell_models.CellError) as error:
        print(f"XRESET FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
