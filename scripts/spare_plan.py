#!/usr/bin/env python3
import argparse
import collections
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

LEVELS = ("clt_way", "clt_front", "clt_top")
LAYOUTS = (("placed", "3_place.def"), ("final", "6_final.def"))
SPARE_TIES = ("tie_high", "tie_low")
SHARE_LOW, SHARE_HIGH = 0.015, 0.030
REACH = 40.0                # um, Manhattan, register to the nearest group of its clock
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


class Failure(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# SPARE GROUPS IN A LAYOUT

class Layout:
    def __init__(self, path, sizes):
        sections, _, units, _ = floorplan.read_sections(need(path))
        components = floorplan.read_components(sections["COMPONENTS"], units)
        nets = floorplan.read_nets(sections["NETS"])
        pin_net = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
        unknown = sorted({master for master, _ in components.values() if master not in sizes})
        if unknown:
            raise Failure(f"{path}: no LEF size for {', '.join(unknown[:4])}")

        def centre(name):
            master, place = components[name]
            if place is None:
                raise Failure(f"{path}: {name} is not placed")
            box = floorplan.footprint(place, sizes[master])
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        def clock_of(name):
            root = floorplan.clock_root(name, pin_net, nets, components)
            if root is None:
                raise Failure(f"{path}: no clock port reaches {name}")
            return root

        members = collections.defaultdict(dict)
        for name in components:
            match = floorplan.SPARE_NAME.match(name)
            if match:
                members[match.group(1)][match.group(2)] = name
            elif name.startswith("spare_"):
                raise Failure(f"{path}: {name} has no spare role")
        if not members:
            raise Failure(f"{path}: no spare cells")
        self.groups = {}          # group -> (clock, spare cell centres)
        for group, cells in members.items():
            if "clock_gate" not in cells:
                raise Failure(f"{path}: group {group} has no clock gate")
            self.groups[group] = (clock_of(cells["clock_gate"]), [centre(name) for name in cells.values()])
        spares = {name for cells in members.values() for name in cells.values()}
        self.spare_cells = sum(1 for cells in members.values() for role in cells if role not in SPARE_TIES)
        function = [name for name, (master, _) in components.items()
                    if sizes[master][2] == "CORE" and not PHYSICAL.match(master) and name not in spares]
        self.function_cells = len(function)
        self.registers = {plain(name): (clock_of(name), centre(name))
                          for name in function if REGISTER.match(components[name][0])}

    def share(self):
        return self.spare_cells / self.function_cells

    def distances(self):
        # Manhattan, centre to centre, to the nearest spare cell of a group on the register's clock
        found = {}
        for clock in sorted({clock for clock, _ in self.registers.values()}):
            names = [name for name, (register_clock, _) in self.registers.items() if register_clock == clock]
            targets = [point for group_clock, points in self.groups.values() if group_clock == clock for point in points]
            if not targets:
                raise Failure(f"no spare group on {clock}")
            found.update(zip(names, floorplan.nearest_distances([self.registers[n][1] for n in names], targets)))
        return found


def farthest(distances, names):
    names = [name for name in names if name in distances]
    if not names:
        return None, None
    name = max(names, key=lambda n: distances[n])
    return distances[name], name


# SIGN-OFF TIMING

def endpoints(path):
    # Worst slack of each endpoint, setup (max) and hold (min), in ps
    slack = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for line in open(need(path)):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            ended = True
        elif words[0] == "worst":
            if len(words) != 3 or words[1] not in slack:
                raise Failure(f"{path}: cannot read {line.strip()}")
            worst[words[1]] = float(words[2]) * 1000
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in slack:
                raise Failure(f"{path}: cannot read {line.strip()}")
            found = slack[words[1]]
            key = (words[5], words[3] == "1")
            value = float(words[4]) * 1000
            if key not in found or value < found[key][0]:
                found[key] = (value, words[6])
    if not ended or not slack["max"] or not slack["min"] or sorted(worst) != ["max", "min"]:
        raise Failure(f"{path}: incomplete")
    for kind, found in slack.items():
        lowest = min(value for value, _ in found.values())
        if abs(lowest - worst[kind]) > 0.0005:
            raise Failure(f"{path}: worst {kind} line {worst[kind]:+.3f} ps, endpoints {lowest:+.3f} ps")
    return slack


# Stage of a path, by its endpoint. Ports are matched as "port:NAME".
STAGES = {
    "clt_front": [
        ("input register (edge 0)", r"^in_"),
        ("parser (edge 1)", r"^parse_"),
        ("tunnel strip (edges 2, 3)", r"^(strip|align)_"),
        ("key (edge 4)", r"^key_"),
        ("hashes and request register (edge 5)", r"^req_"),
        ("request bus out (port budget)", r"^port:req_"),
        ("pin registers, injection, credits", r"^(inj_|write_|credit_|hdr_ready|rst_n_q|init_done_q|port:hdr_ready)"),
    ],
    "clt_way": [
        ("request register (edge 6)", r"^(pin_|reset_n)"),
        ("SRAM access and read register (edges 7, 8)", r"^(access_|read_|u_sram)"),
        ("SEC-DED correction (edge 9)", r"^checked_"),
        ("compare and result register (edge 10)", r"^lkp_"),
        ("result bus out (port budget)", r"^port:(lkp_|init_done)"),
        ("SRAM clear after reset", r"^(clear_row|init_done)"),
    ],
    "clt_top": [
        ("header link into the front (edge 0)", r"^(u_front/hdr_|port:hdr_ready)"),
        ("route, front to ways (edge 6)", r"^u_way\d/"),
        ("top request register (edge 6)", r"^u_request_reg\."),
        ("stash compare (edge 7)", r"^u_stash\."),
        ("route, ways to top result registers (edge 11)", r"^g_way_result"),
        ("merge (edge 12)", r"^u_merge\."),
        ("result FIFO and result link (edge 13)", r"^(u_result_fifo\.|port:res_)"),
        ("command FIFO and update link", r"^(u_cmd_fifo\.|port:upd_)"),
        ("update engine", r"^u_engine\."),
        ("ECC encoder and injection stage", r"^u_inject\."),
        ("injection and credits into the front", r"^(u_front/|front_)"),
        ("statistics counters and their clear", r"^u_counters\."),
        ("core side of the crossings", r"^u_core_bridge\."),
        ("APB registers", r"^(u_apb_regs\.|port:apb_)"),
        ("monitor interface", r"^(u_monitor_if\.|u_procmon/|port:mon_alarm)"),
        ("reset synchronizers", r"^u_(core|apb)_reset\."),
    ],
}
SCAN = re.compile(r"(/SI$|/SE$|/scan_in\[|^port:scan_out)")

# Ports that release 2.1 gates with the reset of the logic behind them
READY_PORTS = ("upd_ready", "apb_pready")


def stage_table(level, slack):
    rows = collections.OrderedDict((stage, [None, 0, None, {}]) for stage, _ in STAGES[level])
    skipped = 0
    for (pin, is_port), (value, start) in slack.items():
        name = ("port:" if is_port else "") + pin
        if SCAN.search(name):
            skipped += 1
            continue
        for stage, pattern in STAGES[level]:
            if re.search(pattern, name):
                row = rows[stage]
                row[1] += 1
                if not is_port and "/" in pin:
                    captured = plain(pin.rsplit("/", 1)[0])
                    row[3][captured] = min(value, row[3].get(captured, value))
                if row[0] is None or value < row[0]:
                    row[0], row[2] = value, (start, pin)
                break
        else:
            raise Failure(f"{level}: no stage for endpoint {name}")
    return rows, skipped


MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def signoff_run(run, level, build):
    # The run must have timed this build's final layout, and its slack check must have passed.
    report = json.load(open(need(os.path.join(run, "report.json"))))
    layout = os.path.join(build, level, "6_final.def")
    digest = hashlib.sha256(open(need(layout), "rb").read()).hexdigest()
    if report.get("inputs", {}).get(f"build/{level}/6_final.def") != digest:
        raise Failure(f"{run} did not time {layout}")
    if report.get("checks", {}).get("slack", {}).get("status") != "pass":
        raise Failure(f"{run}: the slack check did not pass")

    # Every mode and corner's endpoints must give the report's figures.
    figures = report.get("figures", {})
    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            slack = endpoints(os.path.join(run, "timing", mode, corner, "sta.tsv"))
            for kind, check in (("max", "setup"), ("min", "hold")):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    raise Failure(f"{run}: report.json has no {name}")
                lowest = min(value for value, _ in slack[kind].values())
                if abs(lowest - figures[name] * 1000) > 0.0005:
                    raise Failure(f"{run}: {mode} {corner} {check} {lowest:+.3f} ps in sta.tsv, "
                                  f"{figures[name] * 1000:+.3f} ps in report.json")
            timing[(mode, corner)] = slack
    return timing


# WIRE PARASITICS

def net_wires(path):
    nets = {}
    inside, words = False, []
    for line in open(need(path)):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        words.append(text)
        if not text.endswith(";"):
            continue
        statement = " ".join(words)
        words = []
        if "+ USE SIGNAL" not in statement or "+ ROUTED" not in statement:
            continue
        name = statement.split()[1].replace("\\", "")
        length = collections.Counter()
        vias = collections.Counter()
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            layer, rest = part.split(None, 1)
            rest = rest.split("RECT")[0]
            points, last = [], (None, None)
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                last = point
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000
            for via in re.findall(r"\)\s*([A-Za-z_]\w*)", rest):
                cut = re.search(r"(\d)\d", via)
                if not cut:
                    raise Failure(f"{path}: via {via} of unknown layer")
                vias[f"V{cut.group(1)}"] += 1
        nets[name] = (length, vias)
    if not nets:
        raise Failure(f"{path}: no routed signal net")
    return nets


def net_parasitics(path):
    names, capacitance, resistance = {}, {}, {}
    units = {}
    section, net = None, None
    for line in open(need(path)):
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            words = line.split()
            units[words[0]] = (float(words[1]), words[2])
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1])
            capacitance[net] = float(words[2])
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            if section == "map" and re.match(r"^\*\d+ ", line):
                number, name = line.split()
                names[number] = name.replace("\\", "")
                continue
            if section != "map":
                section = None
        elif section == "res" and line.strip():
            resistance[net] += float(line.split()[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise Failure(f"{path}: units {units}, expected 1 PF and 1 OHM")
    return {net: value * 1000 for net, value in capacitance.items()}, resistance


def layer_rc(def_path, spef_path, cut_ohms):
    # Via resistance is taken from the extraction's cut values, and the rest fitted per layer.
    nets = net_wires(def_path)
    capacitance, resistance = net_parasitics(spef_path)
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    names = [n for n, (length, _) in nets.items() if sum(length.values()) >= 2 and n in capacitance]
    if len(names) < 1000:
        raise Failure("too few nets matched between the DEF and the SPEF")
    lengths = np.array([[nets[n][0].get(layer, 0.0) for layer in layers] for n in names])
    vias = np.array([[nets[n][1].get(cut, 0) for cut in cut_ohms] for n in names])
    wire_ohms = np.array([resistance[n] for n in names]) - vias @ np.array(list(cut_ohms.values()))
    per_um_r = np.linalg.lstsq(lengths, wire_ohms, rcond=None)[0]
    with_vias = np.hstack([lengths, vias.sum(1, keepdims=True)])
    per_um_c = np.linalg.lstsq(with_vias, np.array([capacitance[n] for n in names]), rcond=None)[0]
    usage = lengths.sum(0)
    total = lengths.sum(1)
    long_nets = (total >= 30) & (total < 90)
    dense_c = float(np.percentile(np.array([capacitance[n] for n in names])[long_nets] / total[long_nets], 90))
    return {layer: (per_um_r[k], per_um_c[k], usage[k]) for k, layer in enumerate(layers)}, len(names), dense_c


# DELAY OF ONE SPARE GATE

SPARES = {"NAND2x2": "A", "NOR2x2": "A", "XOR2x2": "A", "AOI22x1": "A1", "OAI22x1": "A1",
          "INVx2": "A", "BUFx2": "A", "NAND2xp5": "A"}
DRIVER, RECEIVER = "BUFx2", "NAND2x1"
NET_LENGTH = 4.0            # um, the net that the fix cuts
INPUT_SLEW, OUTPUT_LOAD = 30.0, 1.5
LIBERTY = ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"]


def spef_net(name, driver, load, length, ohms, farads, via_ohms):
    pieces = max(1, round(length))
    lines = [f"*D_NET {name} {farads * length:.4f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    for k in range(pieces + 1):
        share = 0.5 if k in (0, pieces) else 1.0
        lines.append(f"{k + 1} {name}:{k} {farads * length / pieces * share:.5f}")
    lines += ["*RES", f"1 {driver} {name}:0 {via_ohms:.2f}"]
    for k in range(pieces):
        lines.append(f"{k + 2} {name}:{k} {name}:{k + 1} {ohms * length / pieces:.4f}")
    lines += [f"{pieces + 2} {name}:{pieces} {load} {via_ohms:.2f}", "*END", ""]
    return lines


def spare_delays(work, cases):
    # Each case: spare or None, wire out and back (um), wire (ohm/um, fF/um, via stack), driver.
    os.makedirs(work, exist_ok=True)
    verilog = ["module spare_cost (" + ", ".join(f"in{k}, out{k}" for k in range(len(cases))) + ");"]
    spef = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"spare_cost\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"",
            "*VERSION \"\"", "*DESIGN_FLOW \"\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for k, (spare, out, back, (ohms, farads, via_ohms), driver) in enumerate(cases):
        verilog.append(f"  input in{k}; output out{k}; wire a{k}, b{k}, other{k};")
        verilog.append(f"  {driver}_ASAP7_75t_R driver{k} (.A(in{k}), .Y(a{k}));")
        if spare is None:
            verilog.append(f"  {RECEIVER}_ASAP7_75t_R receiver{k} (.A(a{k}), .B(other{k}), .Y(out{k}));")
            spef += spef_net(f"a{k}", f"driver{k}:Y", f"receiver{k}:A", out, ohms, farads, via_ohms)
        else:
            pin = SPARES[spare]
            verilog.append(f"  {spare}_ASAP7_75t_R spare{k} (.{pin}(a{k}), .Y(b{k}));")
            verilog.append(f"  {RECEIVER}_ASAP7_75t_R receiver{k} (.A(b{k}), .B(other{k}), .Y(out{k}));")
            spef += spef_net(f"a{k}", f"driver{k}:Y", f"spare{k}:{pin}", out, ohms, farads, via_ohms)
            spef += spef_net(f"b{k}", f"spare{k}:Y", f"receiver{k}:A", back, ohms, farads, via_ohms)
    verilog.append("endmodule")
    with open(os.path.join(work, "spare_cost.v"), "w") as out:
        out.write("\n".join(verilog) + "\n")
    with open(os.path.join(work, "spare_cost.spef"), "w") as out:
        out.write("\n".join(spef) + "\n")
    script = [f"read_liberty {os.path.join(PLATFORM, 'lib', 'NLDM', name)}" for name in LIBERTY]
    script += [
        f"read_verilog {work}/spare_cost.v", "link_design spare_cost", f"read_spef {work}/spare_cost.spef",
        "create_clock -name virtual -period 1000",
        "set_input_delay 0 -clock virtual [all_inputs]", "set_output_delay 0 -clock virtual [all_outputs]",
        f"set_input_transition {INPUT_SLEW} [all_inputs]", f"set_load {OUTPUT_LOAD} [all_outputs]",
        "set_timing_derate -early 0.95", "set_timing_derate -late 1.05",
        "foreach port [get_ports in*] {",
        "  set path [find_timing_paths -from $port -path_delay max]",
        "  puts \"arrival [get_name $port] [expr {1000.0 - [get_property $path slack]}]\"",
        "  report_checks -from $port -fields {input_pin} -digits 2",
        "}",
    ]
    with open(os.path.join(work, "spare_cost.tcl"), "w") as out:
        out.write("\n".join(script) + "\n")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(work, "spare_cost.tcl")],
                         capture_output=True, text=True, timeout=300)
    with open(os.path.join(work, "spare_cost.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    arrival, pins = {}, collections.defaultdict(dict)
    for line in run.stdout.splitlines():
        match = re.match(r"arrival in(\d+) (\S+)$", line)
        if match:
            arrival[int(match.group(1))] = float(match.group(2))
        match = re.match(r"\s.*?(-?\d+\.\d+) [\^v] ([a-z]+)(\d+)/(\w+) \(", line)
        if match and "data arrival" not in line:
            pins[int(match.group(3))][f"{match.group(2)}/{match.group(4)}"] = float(match.group(1))
    if run.returncode != 0 or len(arrival) != len(cases) or "Error" in run.stdout + run.stderr:
        raise Failure(f"sta failed, see {work}/spare_cost.log")
    return [arrival[k] for k in range(len(cases))], [pins[k] for k in range(len(cases))]


# OUTPUT

GENERATED = []


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for k, cell in enumerate(row):
            lines.append((("   * - " if k == 0 else "     - ") + str(cell)).rstrip())
    if title.endswith("(generated)"):
        GENERATED.append(lines)
    print("\n".join(lines) + "\n")


def document_tables(path):
    lines = open(need(path)).read().split("\n")
    found = []
    k = 0
    while k < len(lines):
        if not (lines[k].startswith(".. list-table::") and lines[k].rstrip().endswith("(generated)")):
            k += 1
            continue
        end = k + 1
        while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
            end += 1
        while not lines[end - 1].strip():
            end -= 1
        found.append((k, end))
        k = end
    return lines, found


def update_document(path):
    lines, found = document_tables(path)
    if len(found) != len(GENERATED):
        raise Failure(f"{path} holds {len(found)} generated tables, the script writes {len(GENERATED)}")
    for (start, end), block in reversed(list(zip(found, GENERATED))):
        lines[start:end] = block
    with open(path, "w") as out:
        out.write("\n".join(lines))


def check_document(path):
    lines, found = document_tables(path)
    if len(found) != len(GENERATED):
        raise Failure(f"{path} holds {len(found)} generated tables, the script writes {len(GENERATED)}")
    differences = []
    for (start, end), block in zip(found, GENERATED):
        written = lines[start:end]
        for k, (old, new) in enumerate(itertools.zip_longest(written, block, fillvalue="")):
            if old != new:
                differences.append(f"{path}:{start + k + 1}: reads '{old.strip()}', the input gives '{new.strip()}'")
    for line in differences:
        print(line, file=sys.stderr)
    if differences:
        raise Failure(f"{path}: the generated tables differ from the input ({len(differences)} of their lines)")
    print(f"{path}: {len(found)} generated tables agree with the input")


def ps(value):
    return f"{value:+.1f}"


def span(values):
    low, high = min(values), max(values)
    if low == high:
        return f"{low:,}"
    return f"{low:,} or {high:,}" if high == low + 1 else f"{low:,} to {high:,}"


def numbers(values):
    runs = []
    for value in sorted(values):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{a}" if a == b else f"{a}, {b}" if b == a + 1 else f"{a} to {b}" for a, b in runs)


# SCAN CHAINS

def chains_of(path, sizes):
    sections, _, units, _ = floorplan.read_sections(need(path))
    components = floorplan.read_components(sections["COMPONENTS"], units)
    blocks = {name for name, (master, _) in components.items() if sizes.get(master, (0, 0, ""))[2] == "BLOCK"}
    nets = floorplan.read_nets(sections["NETS"])
    traced, off, pin_net = floorplan.trace_chains(components, floorplan.read_pins(sections["PINS"], units), nets, blocks)
    if off:
        raise Failure(f"{path}: {len(off)} scan flops on no chain")
    found = {}
    for port, flops, end, passed in traced:
        if not end:
            raise Failure(f"{path}: {port} ends on no scan_out port")
        spare = sum(1 for flop in flops if re.match(r"^spare_.*_flop\d$", flop))
        clock = floorplan.clock_root(flops[0], pin_net, nets, components) if flops else None
        found[int(port[len("scan_in["):-1])] = (len(flops) - spare, spare,
                                                [(components[i][0], n) for i, n in passed], clock)
    return found


def chain_rows(build, sizes):
    rows = {}
    own = {level: chains_of(os.path.join(build, level, "6_final.def"), sizes) for level in LEVELS}
    for level in ("clt_way", "clt_front"):
        for number, (flops, spare, _, clock) in own[level].items():
            rows.setdefault((level, "", clock, 0), []).append((number, flops, spare, flops + spare))
    for number, (flops, spare, passed, clock) in own["clt_top"].items():
        if len(passed) > 1:
            raise Failure(f"top chain {number} passes more than one partition")
        if passed:
            master, inner = passed[0]
            inner_flops, inner_spare, _, _ = own[master][inner]
            rows.setdefault(("clt_top", master, clock, spare), []).append(
                (number, inner_flops + flops, inner_spare, inner_flops + inner_spare + flops + spare))
        else:
            rows.setdefault(("clt_top", "", clock, spare), []).append((number, flops, 0, flops + spare))
    printed = []
    for (level, master, clock, top_spare), found in sorted(rows.items(),
                                                           key=lambda item: (LEVELS.index(item[0][0]),
                                                                             min(row[0] for row in item[1]))):
        where = f"``{level}``" + (f" through ``{master}``" if master else f", ``{clock}``")
        printed.append([where, numbers([row[0] for row in found]), span([row[1] for row in found]),
                        span([row[2] for row in found]), top_spare if level == "clt_top" else "",
                        span([row[3] for row in found])])
    longest = max(row[3] for found in rows.values() for row in found)
    if longest >= 1000:
        raise Failure(f"a chain holds {longest} flops")
    return printed


# STAGE ROOM

def fit_distance(reach, slack):
    # Farthest whole um at which one x2 NAND2 still costs less than the slack
    fitting = [d for d, value in sorted(reach.items()) if value < slack]
    if not fitting or fitting[0] != min(reach):
        return None
    last = fitting[0]
    for d in fitting[1:]:
        if d != last + 1:
            break
        last = d
    return last


def fit_text(fits, steps):
    if fits is None:
        return "none"
    return f"{fits} or more" if fits == steps[-1] else f"{fits}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="routed build folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=RUN",
                        help="a level's sign-off run, if not BUILD/signoff/LEVEL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "spare_plan"))
    document = parser.add_mutually_exclusive_group()
    document.add_argument("--check", metavar="PLAN", help="fail unless PLAN's generated tables are these")
    document.add_argument("--update", metavar="PLAN", help="write these tables over PLAN's generated tables")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    runs = {level: os.path.join(build, "signoff", level) for level in LEVELS}
    for entry in args.signoff:
        level, _, run = entry.partition("=")
        if level not in runs or not run:
            raise Failure(f"--signoff {entry}: expected LEVEL=RUN with LEVEL one of {', '.join(LEVELS)}")
        runs[level] = os.path.abspath(run)

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"),
             os.path.join(ROOT, "views", "procmon", "procmon.lef"),
             os.path.join(build, "clt_way", "clt_way.lef"),
             os.path.join(build, "clt_front", "clt_front.lef")]
    sizes = floorplan.read_lef_sizes([need(path) for path in lefs])
    layouts = {(level, kind): Layout(os.path.join(build, level, name), sizes)
               for level in LEVELS for kind, name in LAYOUTS}

    # COUNT AND REACH
    print("COUNT\n")
    rows = []
    for level in LEVELS:
        placed, final = layouts[(level, "placed")], layouts[(level, "final")]
        if sorted(placed.groups) != sorted(final.groups):
            raise Failure(f"{level}: the placed and final layouts hold different spare groups")
        by_clock = collections.Counter(clock for clock, _ in final.groups.values())
        for layout in (placed, final):
            if not SHARE_LOW <= layout.share() <= SHARE_HIGH:
                raise Failure(f"{level}: spare share {100 * layout.share():.2f}% outside 1.5 to 3%")
        rows.append([f"``{level}``", f"{placed.function_cells:,}", f"{final.function_cells:,}",
                     f"{len(final.registers):,}",
                     f"{len(final.groups)} (" + ", ".join(f"{by_clock[c]} ``{c}``" for c in sorted(by_clock)) + ")",
                     final.spare_cells, f"{100 * placed.share():.2f}%", f"{100 * final.share():.2f}%"])
    table("Spare groups by level (generated)",
          ["level", "function cells, placed", "function cells, final", "function registers", "groups",
           "spare cells", "share, placed", "share, final"], rows)

    rows = []
    reach = {}
    for level in LEVELS:
        placed, final = layouts[(level, "placed")], layouts[(level, "final")]
        measured = {kind: layouts[(level, kind)].distances() for kind, _ in LAYOUTS}
        reach[level] = (measured["final"], final)
        clocks = sorted({clock for clock, _ in final.registers.values()})
        for clock in clocks:
            names = [n for n, (c, _) in final.registers.items() if c == clock]
            groups = sum(1 for c, _ in final.groups.values() if c == clock)
            far = {kind: farthest(measured[kind], names) for kind in measured}
            for kind, (value, name) in far.items():
                if value > REACH:
                    raise Failure(f"{level}: {name} lies {value:.1f} um from a group on {clock} ({kind})")
            rows.append([f"``{level}``", f"``{clock}``", f"{len(names):,}", groups,
                         f"{far['placed'][0]:.1f}", f"{far['final'][0]:.1f}", f"``{far['final'][1]}``"])
    table("Farthest function register from a group of its own clock (generated)",
          ["level", "clock", "registers", "groups", "placed (um)", "final (um)", "register, final"], rows)

    print("CHAINS\n")
    table("Scan chains of the final layouts (generated)",
          ["level", "chains", "function flops", "spare flops of the partition or level", "spare flops of the top",
           "flops on the chain"], chain_rows(build, sizes))

    # WIRES
    print("WIRES\n")
    top_run = runs["clt_top"]
    cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
    rc, fitted, dense_c = layer_rc(os.path.join(top_run, "layout", "final.def"),
                                   os.path.join(top_run, "parasitics", "SS.spef"), cut_ohms)
    total = sum(value[2] for value in rc.values())
    table(f"Wire per um at the top, fitted over {fitted:,} nets (generated)",
          ["layer", "ohm per um", "fF per um", "share of signal wire"],
          [[layer, f"{r:.1f}", f"{c:.3f}", f"{100 * used / total:.0f}%"] for layer, (r, c, used) in rc.items()])
    wires = {
        "M2/M3": ((rc["M2"][0] + rc["M3"][0]) / 2, (rc["M2"][1] + rc["M3"][1]) / 2, cut_ohms["V1"] + cut_ohms["V2"]),
        "M4/M5": ((rc["M4"][0] + rc["M5"][0]) / 2, (rc["M4"][1] + rc["M5"][1]) / 2,
                  sum(cut_ohms[c] for c in ("V1", "V2", "V3", "V4"))),
    }
    for name, (ohms, farads, _) in wires.items():
        print(f"{name}: {ohms:.1f} ohm and {farads:.3f} fF per um")
    print()

    # COST
    print("COST\n")
    distances = [2, 5, 10, 15, 20, 30, 40]
    cost, parts = {}, {}
    for wire_name, wire in wires.items():
        cases = [(None, NET_LENGTH, 0, wire, DRIVER)]
        for spare in SPARES:
            for d in distances:
                cases.append((spare, d + NET_LENGTH / 2, d + NET_LENGTH / 2, wire, DRIVER))
        arrival, pins = spare_delays(os.path.join(args.work, wire_name.replace("/", "_")), cases)
        base = pins[0]
        k = 1
        for spare in SPARES:
            for d in distances:
                cost[(wire_name, spare, d)] = arrival[k] - arrival[0]
                at = dict(pins[k])
                at["spare/A"] = at.pop(f"spare/{SPARES[spare]}")
                parts[(wire_name, spare, d)] = (
                    at["driver/Y"] - base["driver/Y"],
                    at["spare/A"] - at["driver/Y"] - (base["receiver/A"] - base["driver/Y"]),
                    at["spare/Y"] - at["spare/A"],
                    at["receiver/A"] - at["spare/Y"],
                    (at["receiver/Y"] - at["receiver/A"]) - (base["receiver/Y"] - base["receiver/A"]))
                k += 1
    table("Cost of one spare gate at SS (ps) by distance from the path, M2 and M3 (M4 and M5) (generated)",
          ["spare"] + [f"{d} um" for d in distances],
          [[f"``{s}``"] + [f"{cost[('M2/M3', s, d)]:.0f} ({cost[('M4/M5', s, d)]:.0f})" for d in distances]
           for s in SPARES])
    rows = []
    for spare in ("NAND2x2", "INVx2", "BUFx2"):
        for d in (2, 40):
            split = parts[("M2/M3", spare, d)]
            rows.append([f"``{spare}``", f"{d} um"] + [f"{value:.1f}" for value in split]
                        + [f"{cost[('M2/M3', spare, d)]:.1f}"])
    table("Parts of the cost on M2 and M3 (ps) (generated)",
          ["spare", "away", "driver", "wire out", "spare gate", "wire back", "receiver", "cost"], rows)

    # Other drivers and denser neighbours
    wire = wires["M2/M3"]
    crowded = (wire[0], dense_c, wire[2])
    cases = []
    for driver, used in ((DRIVER, wire), ("INVx1", wire), (DRIVER, crowded)):
        cases += [(None, NET_LENGTH, 0, used, driver)]
        cases += [("NAND2x2", d + NET_LENGTH / 2, d + NET_LENGTH / 2, used, driver) for d in (2, 40)]
    arrival, _ = spare_delays(os.path.join(args.work, "variants"), cases)
    labels = [f"{DRIVER} driver, {wire[1]:.3f} fF per um", f"INVx1 driver, {wire[1]:.3f} fF per um",
              f"{DRIVER} driver, {dense_c:.3f} fF per um (90th percentile of nets 30 to 90 um long)"]
    table("Cost of an x2 NAND2 (ps) with other drivers and wires (generated)", ["case", "2 um", "40 um"],
          [[label, f"{arrival[3 * k + 1] - arrival[3 * k]:.1f}", f"{arrival[3 * k + 2] - arrival[3 * k]:.1f}"]
           for k, label in enumerate(labels)])

    # Reach of one x2 NAND2, every whole um
    steps = list(range(2, 41))
    cases = [(None, NET_LENGTH, 0, wire, DRIVER)]
    cases += [("NAND2x2", d + NET_LENGTH / 2, d + NET_LENGTH / 2, wire, DRIVER) for d in steps]
    arrival, _ = spare_delays(os.path.join(args.work, "reach"), cases)
    nand_reach = {d: arrival[k + 1] - arrival[0] for k, d in enumerate(steps)}
    print("x2 NAND2 on M2 and M3 by um (ps): " + ", ".join(f"{d} {value:.1f}" for d, value in nand_reach.items()))
    print()
    for d in distances:
        if abs(nand_reach[d] - cost[("M2/M3", "NAND2x2", d)]) > 0.05:
            raise Failure(f"the reach run gives {nand_reach[d]:.1f} ps at {d} um, the cost table "
                          f"{cost[('M2/M3', 'NAND2x2', d)]:.1f} ps")

    # STAGES
    print("STAGES\n")
    timing, rows = {}, []
    for level in LEVELS:
        timing[level] = signoff_run(runs[level], level, build)
        print(f"{level}: sign-off run {runs[level]}, slack check passed\n")
        for mode in MODES:
            worst = [min(value for value, _ in timing[level][(mode, corner)][kind].values())
                     for kind in ("max", "min") for corner in CORNERS]
            rows.append([f"``{level}``", mode] + [ps(value) for value in worst])
    table("Worst slack of the sign-off runs (ps) (generated)",
          ["level", "mode"] + [f"{check} {corner}" for check in ("setup", "hold") for corner in CORNERS],
          rows)

    for level in LEVELS:
        slack = timing[level][("func", "SS")]["max"]
        recorded = min(value for value, _ in slack.values())
        stages, skipped = stage_table(level, slack)
        lowest = min(row[0] for row in stages.values() if row[0] is not None)
        if abs(lowest - recorded) > 0.05:
            raise Failure(f"{level}: stages give {lowest:.1f} ps, the sign-off report {recorded:.1f} ps")
        distance, final = reach[level]
        rows, paths = [], []
        for stage, (value, count, path, captured) in stages.items():
            if value is None:
                raise Failure(f"{level}: no endpoint in stage {stage}")
            fits = fit_distance(nand_reach, value)
            placed = [n for n in captured if n in final.registers]
            far, _ = farthest(distance, placed)
            # Each register is held to the reach that its own worst path allows.
            short = [n for n in placed if (fit_distance(nand_reach, captured[n]) or 0) < distance[n]]
            if fits is None:
                room = "base layers"
            elif not placed:
                room = f"where a group is within {fits} um of the path"
            elif not short:
                room = "every register"
            else:
                room = f"all but {len(short)} of {len(placed):,} registers"
                print(f"{level}, {stage}, no room for one x2 NAND2:", file=sys.stderr)
                for n in sorted(short, key=captured.get):
                    print(f"  {n} {captured[n]:+.1f} ps, {distance[n]:.1f} um", file=sys.stderr)
            rows.append([stage, count, ps(value), fit_text(fits, steps), "no register" if far is None else f"{far:.1f}", room])
            paths.append(f"{stage}: {path[0]} to {path[1]}")
        table(f"``{level}``: worst {lowest:+.1f} ps, sign-off {recorded:+.1f} ps, {skipped:,} scan endpoints left out "
              "(generated)",
              ["stage", "endpoints", "worst setup slack (ps)", "one x2 NAND2 fits within (um)",
               "farthest capture register from a group of its clock (um)", "metal fix with one x2 NAND2"], rows)
        for line in paths:
            print(line)
        print()

    # READY OUTPUTS
    rows = []
    for port in READY_PORTS:
        found = {}
        for corner in ("SS", "FF"):
            for kind in ("max", "min"):
                found[(corner, kind)] = timing["clt_top"][("func", corner)][kind].get((port, True))
                if found[(corner, kind)] is None:
                    raise Failure(f"clt_top: no {kind} path to port {port} at {corner}")
        start = found[("SS", "max")][1]
        fits = fit_distance(nand_reach, found[("SS", "max")][0])
        rows.append([f"``{port}``", f"``{plain(start.rsplit('/', 1)[0])}``"]
                    + [ps(found[(corner, kind)][0]) for kind in ("max", "min") for corner in ("SS", "FF")]
                    + [fit_text(fits, steps)])
    table("Ready outputs at the top, functional mode (generated)",
          ["port", "launched by", "setup SS (ps)", "setup FF (ps)", "hold SS (ps)", "hold FF (ps)",
           "one x2 NAND2 fits within (um)"], rows)

    if args.check:
        check_document(args.check)
    if args.update:
        update_document(args.update)
        print(f"{args.update}: {len(GENERATED)} generated tables written")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        sys.exit(1)
