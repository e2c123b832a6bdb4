#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from layout_shapes import def_statements, def_units, def_vias, net_shapes, read_lef
import timing


def copy_constraints(level, out):
    """The level's mode files under out/level, still sourcing the committed shared file."""
    target = Path(out) / level
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for mode in ("func", "shift"):
        shutil.copy(Path("constraints") / level / f"{mode}.sdc", target / f"{mode}.sdc")
    return target


def replace(path, old, new):
    text = Path(path).read_text()
    if not re.search(old, text, re.MULTILINE):
        sys.exit(f"{path}: {old!r} not found")
    Path(path).write_text(re.sub(old, new, text, count=1, flags=re.MULTILINE))


# TIMING
def period(args):
    """The functional clock at a period that the layout cannot meet."""
    target = copy_constraints(args.level, args.out)
    replace(target / "func.sdc", r"^(create_clock -name clk -period )\S+", rf"\g<1>{args.period}")


def clock_port(args):
    """The functional clock created on the reset port, so no register is clocked."""
    target = copy_constraints(args.level, args.out)
    replace(target / "func.sdc", r"(create_clock -name clk .*)\[get_ports clk\]", r"\1[get_ports rst_n]")


def slew_limit(args):
    """A clock path slew limit below what the tree gives."""
    target = copy_constraints(args.level, args.out)
    with open(target / "func.sdc", "a") as stream:
        stream.write(f"set_max_transition -clock_path {args.limit} [all_clocks]\n")


def monitor_window(args):
    """The monitor's early derate left at 1.0, so its outputs change no earlier than 3.0 ns."""
    target = copy_constraints("clt_top", args.out)
    shared = target / "clt_top.sdc"
    shutil.copy("constraints/clt_top/clt_top.sdc", shared)
    replace(shared, r"set_timing_derate -cell_delay -early 0\.0 \[get_lib_cells \*/procmon\]",
            "set_timing_derate -cell_delay -early 1.0 [get_lib_cells */procmon]")
    for mode in ("func", "shift"):
        replace(target / f"{mode}.sdc", r"^source constraints/clt_top/clt_top\.sdc", f"source {shared}")


def clock_delay(args):
    """The top's netlist with a chain of buffers before one partition's clock pin."""
    netlist, spef, _ = timing.layout_files("clt_top", "SS")
    text = Path(netlist).read_text()
    instance = re.search(rf"^\s*\w+\s+{re.escape(args.instance)}\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if instance is None:
        sys.exit(f"{netlist}: no instance {args.instance}")
    pin = re.search(r"\.clk\(([^()]+)\)", instance.group(1))
    if pin is None:
        sys.exit(f"{netlist}: {args.instance} has no clk connection")
    net = pin.group(1).strip()
    chain, driver = [], net
    for stage in range(args.stages):
        load = f"delay_chain_{stage}"
        chain.append(f"  BUFx2_ASAP7_75t_R delay_buffer_{stage} (.A({driver}), .Y({load}));\n")
        driver = load
    start = instance.start(1) + pin.start(1)
    text = text[:start] + driver + text[start + len(pin.group(1)):]
    wires = "".join(f"  wire delay_chain_{stage};\n" for stage in range(args.stages))
    end = text.rindex("endmodule")
    text = text[:end] + wires + "".join(chain) + text[end:]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "6_final.v").write_text(text)
    (out / "6_final.spef").unlink(missing_ok=True)
    (out / "6_final.spef").symlink_to(Path(spef).resolve())


def clock_wire(args):
    """The top's parasitics at a corner with the wire into one partition's clock pin scaled up, as a longer one."""
    netlist, spef, _ = timing.layout_files("clt_top", args.corner)
    text = Path(netlist).read_text()
    instance = re.search(rf"^\s*\w+\s+{re.escape(args.instance)}\s+\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if instance is None:
        sys.exit(f"{netlist}: no instance {args.instance}")
    pin = re.search(r"\.clk\(([^()]+)\)", instance.group(1))
    if pin is None:
        sys.exit(f"{netlist}: {args.instance} has no clk connection")
    net = pin.group(1).strip()
    lines = Path(spef).read_text().splitlines(keepends=True)
    index = next((line.split()[0] for line in lines if line.startswith("*") and line.split()[1:2] == [net]), None)
    if index is None:
        sys.exit(f"{spef}: no name map entry for {net}")
    scaled, section, inside = 0, "", False
    for number_, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            inside = words[1] == index
            if inside:
                lines[number_] = f"*D_NET {index} {float(words[2]) * args.scale:g}\n"
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * args.scale:g}"
            lines[number_] = " ".join(words) + "\n"
            scaled += 1
    if scaled == 0:
        sys.exit(f"{spef}: no capacitance or resistance on {net}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "6_final.v").unlink(missing_ok=True)
    (out / "6_final.v").symlink_to(Path(netlist).resolve())
    (out / "6_final.spef").write_text("".join(lines))
    print(f"{net} into {args.instance}/clk: {scaled} values scaled by {args.scale:g} in {out / '6_final.spef'}")


# ANALOG SUPPLY
def vdda_short(args):
    """A VDDA wire on its widest layer run onto the nearest shape of another net on that layer."""
    if not Path(args.def_file).exists():
        sys.exit(f"{args.def_file} missing")
    layers, vias, _ = read_lef(args.lef)
    units = def_units(args.def_file)
    vias = def_vias(args.def_file, units, vias)
    analog, others = [], []
    for words in def_statements(args.def_file, "SPECIALNETS"):
        _, shapes = net_shapes(words, units, True, layers, vias)
        (analog if words[1] == "VDDA" else others).extend((words[1], layer, rect) for layer, rect in shapes)
    wires = [(net, layer, rect) for net, layer, rect in analog if layers[layer]["type"] == "ROUTING"]
    if not wires:
        sys.exit(f"{args.def_file}: VDDA has no wires")
    _, layer, (x0, y0, x1, y1) = max(wires, key=lambda wire: (wire[2][2] - wire[2][0]) * (wire[2][3] - wire[2][1]))
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    width = round(min(x1 - x0, y1 - y0) * units)
    if y1 - y0 > x1 - x0:
        near = [(abs((rect[0] + rect[2]) / 2 - x), net, rect) for net, other_layer, rect in others
                if other_layer == layer and rect[1] <= y <= rect[3]]
    else:
        near = [(abs((rect[1] + rect[3]) / 2 - y), net, rect) for net, other_layer, rect in others
                if other_layer == layer and rect[0] <= x <= rect[2]]
    if not near:
        sys.exit(f"{args.def_file}: no other net on {layer} beside the VDDA wire at ({x}, {y})")
    _, net, rect = min(near)
    if y1 - y0 > x1 - x0:
        far = f"( {round((rect[0] + rect[2]) / 2 * units)} * )"
    else:
        far = f"( * {round((rect[1] + rect[3]) / 2 * units)} )"
    shape = f"\n      NEW {layer} {width} + SHAPE STRIPE ( {round(x * units)} {round(y * units)} ) {far}"
    text = Path(args.def_file).read_text()
    start = re.search(r"^\s*- VDDA \(", text, re.MULTILINE)
    if start is None:
        sys.exit(f"{args.def_file}: no VDDA special net")
    end = text.index(";", start.end())
    Path(args.out).write_text(text[:end] + shape + " " + text[end:])
    print(f"VDDA {layer} wire from ({x:.3f}, {y:.3f}) to {net} {far}")


# STATIC DROP
def drop_reports(args):
    """Sign-off reports of two levels whose drops break both budgets."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, level, drops in (("top", args.top_level, {"VDDA": 2.4, "VDD": 1.9}),
                               ("partition", args.partition_level, {"VDD": 1.3})):
        final_def = Path("build") / level / "6_final.def"
        digest = hashlib.sha256(final_def.read_bytes()).hexdigest()
        items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value} % (at most 5)"} for net, value in drops.items()]
        report = {"top": level, "inputs": {str(final_def): digest}, "checks": {"ir": {"status": "pass", "items": items}}}
        (out / name).mkdir(exist_ok=True)
        (out / name / "report.json").write_text(json.dumps(report, indent=1))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="input", required=True)
    command = commands.add_parser("period")
    command.add_argument("--level", default="clt_way")
    command.add_argument("--period", type=int, default=600)
    command.add_argument("--out", required=True)
    command = commands.add_parser("clock-port")
    command.add_argument("--level", default="clt_way")
    command.add_argument("--out", required=True)
    command = commands.add_parser("slew-limit")
    command.add_argument("--level", default="clt_way")
    command.add_argument("--limit", type=float, default=20)
    command.add_argument("--out", required=True)
    command = commands.add_parser("monitor-window")
    command.add_argument("--out", required=True)
    command = commands.add_parser("clock-delay")
    command.add_argument("--instance", default="u_way0")
    command.add_argument("--stages", type=int, default=8)
    command.add_argument("--out", required=True)
    command = commands.add_parser("clock-wire")
    command.add_argument("--instance", default="u_way0")
    command.add_argument("--corner", default="TT")
    command.add_argument("--scale", type=float, default=8)
    command.add_argument("--out", required=True)
    command = commands.add_parser("vdda-short")
    command.add_argument("def_file")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("drop-reports")
    command.add_argument("--top-level", default="clt_way")
    command.add_argument("--partition-level", default="clt_front")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"period": period, "clock-port": clock_port, "clock-delay": clock_delay, "clock-wire": clock_wire,
     "slew-limit": slew_limit, "monitor-window": monitor_window,
     "vdda-short": vdda_short, "drop-reports": drop_reports}[args.input](args)


if __name__ == "__main__":
    main()
