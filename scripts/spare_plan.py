#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
from collections import deque

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

GROUP_CELLS = 13            # gates, clock gate and flops; ties not counted
SHARE_LOW, SHARE_HIGH = 0.015, 0.030
REACH = 40.0                # um, Manhattan, register to nearest group
RASTER = 0.27               # um, one row

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")
STD_CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")

# GRID BY LEVEL
# Base pitch over every standard-cell area, and a denser pitch over the boxes
# of the named units' registers.
GRID = {
    "clt_way": {"pitch": 40.0, "dense": {}},
    "clt_front": {"pitch": 16.0, "dense": {}},
    "clt_top_eco1": {"pitch": 40.0, "dense": {"u_engine": 15.0, "u_merge": 15.0}},
}
PCLK_AREA = "north logic"   # top groups on pclk; every other group is on clk


class Failure(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    return path


# LEF AND DEF

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.rows = []            # (x0, y, x1) in um
        self.cells = {}           # name -> (master, x, y, width, height)
        self.blockages = []
        section = None
        for line in open(need(path)):
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                self.width, self.height = numbers[2] / 1000, numbers[3] / 1000
            elif text.startswith("ROW "):
                words = text.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                self.rows.append((x / 1000, y / 1000, (x + count * step) / 1000))
            elif text.startswith(("COMPONENTS", "BLOCKAGES")):
                section = text.split()[0]
            elif text in ("END COMPONENTS", "END BLOCKAGES"):
                section = None
            elif text.startswith(("NETS", "SPECIALNETS")) and self.cells:
                break
            elif section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise Failure(f"{path}: unplaced component {words[1]}")
                if words[2] not in sizes:
                    raise Failure(f"{path}: no size for {words[2]}")
                width, height = sizes[words[2]]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                name = words[1].replace("\\", "")
                self.cells[name] = (words[2], int(match.group(2)) / 1000, int(match.group(3)) / 1000, width, height)
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                numbers = [int(n) / 1000 for n in re.findall(r"-?\d+", text)]
                self.blockages.append(tuple(numbers))
        if not self.rows or not self.cells:
            raise Failure(f"{path}: no rows or no components")

    def own(self):
        return {name: cell for name, cell in self.cells.items() if STD_CELL.match(cell[0])}

    def function_cells(self):
        return {name: cell for name, cell in self.own().items() if not PHYSICAL.match(cell[0])}

    def registers(self):
        found = {}
        for name, cell in self.function_cells().items():
            if REGISTER.match(cell[0]):
                found[name] = (cell[1] + cell[3] / 2, cell[2] + cell[4] / 2)
        return found

    def macros(self):
        return {name: cell for name, cell in self.cells.items() if not STD_CELL.match(cell[0])}

    def mask(self):
        columns = math.ceil(self.width / RASTER)
        lines = math.ceil(self.height / RASTER)
        mask = np.zeros((lines, columns), bool)
        for x0, y, x1 in self.rows:
            mask[round(y / RASTER), round(x0 / RASTER):round(x1 / RASTER)] = True
        for x0, y0, x1, y1 in self.blockages:
            mask[int(y0 / RASTER):math.ceil(y1 / RASTER), int(x0 / RASTER):math.ceil(x1 / RASTER)] = False
        return mask


# STANDARD-CELL AREAS

def span_areas(layout):
    spans = collections.defaultdict(list)
    for x0, y, x1 in layout.rows:
        spans[(x0, x1)].append(y)
    return [(x0, min(ys), x1, max(ys) + RASTER) for (x0, x1), ys in sorted(spans.items())]


def top_areas(layout):
    ways = [cell for cell in layout.macros().values() if cell[0] == "clt_way"]
    if len(ways) != 4:
        raise Failure("the top does not hold four ways")
    south = [way for way in ways if way[2] < layout.height / 2]
    north = [way for way in ways if way[2] >= layout.height / 2]
    band_low = max(way[2] + way[4] for way in south)
    band_high = min(way[2] for way in north)

    pieces = collections.defaultdict(list)
    for x0, y, x1 in layout.rows:
        if band_low <= y < band_high:
            pieces["band"].append((x0, y, x1))
            continue
        row = south if y < band_low else north
        side = "south" if row is south else "north"
        east_edges = sorted(way[1] + way[3] for way in row)
        if x0 >= east_edges[-1]:
            pieces[f"east column, {side}"].append((x0, y, x1))
        elif side == "north":
            pieces["north logic"].append((x0, y, x1))
        else:
            pieces["south gap"].append((x0, y, x1))
    areas = []
    for name in ("band", "north logic", "south gap", "east column, south", "east column, north"):
        found = pieces.get(name)
        if not found:
            raise Failure(f"the top has no rows in its {name}")
        areas.append((name, (min(p[0] for p in found), min(p[1] for p in found),
                             max(p[2] for p in found), max(p[1] for p in found) + RASTER)))
    return areas


def level_areas(level, layout):
    if level == "clt_top_eco1":
        return top_areas(layout)
    rectangles = span_areas(layout)
    if level == "clt_way":
        return [(f"logic strip {n + 1}", box) for n, box in enumerate(rectangles)]
    if len(rectangles) != 1:
        raise Failure(f"{level}: expected one block of rows")
    return [("core", rectangles[0])]


# GRID

class RowPoints:
    def __init__(self, mask):
        self.mask = mask
        lines, columns = np.nonzero(mask)
        self.x = columns * RASTER + RASTER / 2
        self.y = lines * RASTER + RASTER / 2

    def on_row(self, x, y):
        return bool(self.mask[int(y / RASTER), int(x / RASTER)])

    def nearest(self, x, y, box):
        inside = (self.x >= box[0]) & (self.x <= box[2]) & (self.y >= box[1]) & (self.y <= box[3])
        distance = np.abs(self.x[inside] - x) + np.abs(self.y[inside] - y)
        k = int(np.argmin(distance))
        return self.x[inside][k], self.y[inside][k], float(distance[k])


def grid(points, box, pitch, keep_off_row):
    # A node that falls on a macro moves to the nearest row of the box, or is dropped.
    width, height = box[2] - box[0], box[3] - box[1]
    columns = max(1, math.ceil(width / pitch - 1e-9))
    lines = max(1, math.ceil(height / pitch - 1e-9))
    nodes, moved = [], []
    for a in range(columns):
        for b in range(lines):
            x = box[0] + width / columns * (a + 0.5)
            y = box[1] + height / lines * (b + 0.5)
            if points.on_row(x, y):
                nodes.append((x, y))
            elif keep_off_row:
                nx, ny, distance = points.nearest(x, y, box)
                nodes.append((nx, ny))
                moved.append(distance)
    return nodes, columns, lines, width / columns, height / lines, moved


def route_distance(mask, nodes):
    # Counted along the rows, so a path goes around partitions, SRAMs and the keep-out.
    lines, columns = mask.shape
    distance = np.full(mask.shape, -1, np.int32)
    queue = deque()
    for x, y in nodes:
        j, i = int(y / RASTER), int(x / RASTER)
        if distance[j, i] < 0:
            distance[j, i] = 0
            queue.append((j, i))
    while queue:
        j, i = queue.popleft()
        step = distance[j, i] + 1
        for jj, ii in ((j + 1, i), (j - 1, i), (j, i + 1), (j, i - 1)):
            if 0 <= jj < lines and 0 <= ii < columns and mask[jj, ii] and distance[jj, ii] < 0:
                distance[jj, ii] = step
                queue.append((jj, ii))
    return distance


def worst(distance, places):
    found = (-1.0, None)
    for name, (x, y) in places.items():
        value = distance[int(y / RASTER), int(x / RASTER)]
        if value < 0:
            raise Failure(f"no group reaches {name} along the rows")
        if value * RASTER > found[0]:
            found = (value * RASTER, name)
    return found


def unit_box(layout, unit):
    cells = [cell for name, cell in layout.cells.items() if name.startswith(unit + ".")]
    if not cells:
        raise Failure(f"no instance under {unit}")
    return (min(c[1] for c in cells), min(c[2] for c in cells),
            max(c[1] + c[3] for c in cells), max(c[2] + c[4] for c in cells)), len(cells)


# SIGN-OFF TIMING

def endpoints(path):
    slack = {}
    ended = False
    for line in open(need(path)):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            ended = True
        if words[0] != "slack" or words[1] != "max":
            continue
        if len(words) != 7:
            raise Failure(f"{path}: cannot read {line.strip()}")
        key = (words[5], words[3] == "1")
        value = float(words[4]) * 1000
        if key not in slack or value < slack[key][0]:
            slack[key] = (value, words[6])
    if not ended or not slack:
        raise Failure(f"{path}: incomplete")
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
    "clt_top_eco1": [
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


def stage_table(level, slack):
    rows = collections.OrderedDict((stage, [None, 0, None, set()]) for stage, _ in STAGES[level])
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
                    row[3].add(pin.rsplit("/", 1)[0])
                if row[0] is None or value < row[0]:
                    row[0], row[2] = value, (start, pin)
                break
        else:
            raise Failure(f"{level}: no stage for endpoint {name}")
    return rows, skipped


def report_figure(signoff, level):
    report = json.load(open(need(os.path.join(signoff, level, "report.json"))))
    if report.get("verdict") != "PASS":
        raise Failure(f"{level}: sign-off verdict {report.get('verdict')}")
    return report["figures"]["setup_slack_func_SS_ns"] * 1000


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

def table(title, header, rows):
    print(f".. list-table:: {title}" if title else ".. list-table::")
    print("   :header-rows: 1\n")
    for row in [header] + rows:
        for k, cell in enumerate(row):
            print((("   * - " if k == 0 else "     - ") + str(cell)).rstrip())
    print()


def ps(value):
    return f"{value:+.1f}"


def within(cost, slack):
    known = sorted((d, value) for (wire, spare, d), value in cost.items() if wire == "M2/M3" and spare == "NAND2x2")
    if slack <= known[0][1]:
        return "none"
    for (d0, v0), (d1, v1) in zip(known, known[1:]):
        if slack <= v1:
            return f"{d0 + (d1 - d0) * (slack - v0) / (v1 - v0):.0f}"
    return f"over {known[-1][0]}"


def register_clocks(path):
    clocks = {}
    for line in open(need(path)):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink" and len(words) == 4 and "/" in words[2]:
            clocks[words[2].rsplit("/", 1)[0].replace("\\", "")] = words[1]
    if not clocks:
        raise Failure(f"{path}: no clock sinks")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="release 1.1 build folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "spare_plan"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    signoff = os.path.join(build, "signoff")

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"),
             os.path.join(ROOT, "views", "procmon", "procmon.lef"),
             os.path.join(build, "clt_way", "clt_way.lef"),
             os.path.join(build, "clt_front", "clt_front.lef")]
    sizes = lef_sizes(lefs)
    layouts = {level: Layout(os.path.join(build, level, "6_final.def"), sizes) for level in GRID}

    # COUNT
    counts = {level: len(layout.function_cells()) for level, layout in layouts.items()}
    planned = {}

    # GRID
    grid_rows, reach_rows, box_rows = [], [], []
    reach = {}
    for level, layout in layouts.items():
        mask = layout.mask()
        points = RowPoints(mask)
        settings = GRID[level]
        nodes = []                # (x, y, clock)
        for name, box in level_areas(level, layout):
            found, columns, lines, dx, dy, moved = grid(points, box, settings["pitch"], True)
            clocks = ("clk", "pclk") if level == "clt_top_eco1" and name == PCLK_AREA else ("clk",)
            nodes += [(x, y, clock) for x, y in found for clock in clocks]
            note = ", ".join(f"{d:.1f}" for d in moved)
            grid_rows.append([f"``{level}``", name, f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}",
                              f"{columns} x {lines}", f"{dx:.1f} x {dy:.1f}", len(found) * len(clocks),
                              f"{(dx + dy) / 2:.1f}", note])
        registers = layout.registers()
        for unit, pitch in settings["dense"].items():
            box, count = unit_box(layout, unit)
            found, columns, lines, dx, dy, _ = grid(points, box, pitch, False)
            nodes += [(x, y, "clk") for x, y in found]
            box_rows.append([f"``{unit}``", count, f"{box[0]:.1f} to {box[2]:.1f}", f"{box[1]:.1f} to {box[3]:.1f}",
                             f"{columns} x {lines} at {dx:.1f} x {dy:.1f}", len(found)])
        distance = route_distance(mask, [(x, y) for x, y, _ in nodes])
        reach[level] = (distance, registers)
        far, where = worst(distance, registers)
        groups = len(nodes)
        planned[level] = groups
        share = groups * GROUP_CELLS / counts[level]
        reach_rows.append([f"``{level}``, every register", groups, f"{far:.1f}", f"``{where}``"])
        if level == "clt_top_eco1":
            for unit in settings["dense"]:
                unit_far, unit_where = worst(distance, {n: p for n, p in registers.items() if n.startswith(unit + ".")})
                reach_rows.append([f"``{level}``, registers under ``{unit}``", groups, f"{unit_far:.1f}",
                                   f"``{unit_where}``"])
            clocks = register_clocks(os.path.join(signoff, level, "timing", "func", "SS", "sta.tsv"))
            for clock in ("clk", "pclk"):
                own = [(x, y) for x, y, c in nodes if c == clock]
                own_far, own_where = worst(route_distance(mask, own),
                                           {n: p for n, p in registers.items() if clocks.get(n) == clock})
                reach_rows.append([f"``{level}``, ``{clock}`` registers to ``{clock}`` groups", len(own),
                                   f"{own_far:.1f}", f"``{own_where}``"])
        if far > REACH:
            raise Failure(f"{level}: a register lies {far:.1f} um from the nearest group")
        if not SHARE_LOW <= share <= SHARE_HIGH:
            raise Failure(f"{level}: spare share {100 * share:.2f}% outside 1.5 to 3%")
    print("COUNT\n")
    rows = []
    for level, layout in layouts.items():
        function = counts[level]
        low, high = math.ceil(SHARE_LOW * function / GROUP_CELLS), math.floor(SHARE_HIGH * function / GROUP_CELLS)
        rows.append([f"``{level}``", f"{function:,}", f"{len(layout.registers()):,}",
                     f"{round(0.02 * function / GROUP_CELLS)} ({low} to {high})", planned[level],
                     planned[level] * GROUP_CELLS, f"{100 * planned[level] * GROUP_CELLS / function:.2f}%"])
    table("Groups by level (generated)",
          ["level", "function cells", "function registers", "groups at 2% (1.5 to 3%)", "groups on the grid",
           "spare cells", "share"], rows)
    print("GRID\n")
    table("Grid by standard-cell area (generated)",
          ["level", "area", "size (um)", "grid", "pitch (um)", "groups", "worst, unobstructed (um)",
           "moved off a macro (um)"], grid_rows)
    table("Denser grid over the engine and merge registers (generated)",
          ["unit", "instances", "x (um)", "y (um)", "dense grid", "groups"], box_rows)
    table("Farthest function register from a group, along the rows (generated)",
          ["registers", "groups", "distance (um)", "register"], reach_rows)

    # WIRES
    print("WIRES\n")
    cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
    rc, fitted, dense_c = layer_rc(os.path.join(signoff, "clt_top_eco1", "layout", "final.def"),
                          os.path.join(signoff, "clt_top_eco1", "parasitics", "SS.spef"), cut_ohms)
    total = sum(value[2] for value in rc.values())
    table(f"Wire per um at the top, fitted over {fitted:,} nets (generated)",
          ["layer", "ohm per um", "fF per um", "share of signal wire"],
          [[layer, f"{r:.1f}", f"{c:.3f}", f"{100 * used / total:.0f}%"] for layer, (r, c, used) in rc.items()])
    wires = {
        "M2/M3": ((rc["M2"][0] + rc["M3"][0]) / 2, (rc["M2"][1] + rc["M3"][1]) / 2, cut_ohms["V1"] + cut_ohms["V2"]),
        "M4/M5": ((rc["M4"][0] + rc["M5"][0]) / 2, (rc["M4"][1] + rc["M5"][1]) / 2,
                  sum(cut_ohms[c] for c in ("V1", "V2", "V3", "V4"))),
    }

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

    # STAGES
    print("STAGES\n")
    beside, far = cost[("M2/M3", "NAND2x2", 2)], cost[("M2/M3", "NAND2x2", 40)]
    for level in ("clt_front", "clt_way", "clt_top_eco1"):
        slack = endpoints(os.path.join(signoff, level, "timing", "func", "SS", "sta.tsv"))
        stages, skipped = stage_table(level, slack)
        lowest = min(row[0] for row in stages.values() if row[0] is not None)
        recorded = report_figure(signoff, level)
        if abs(lowest - recorded) > 0.05:
            raise Failure(f"{level}: stages give {lowest:.1f} ps, the sign-off report {recorded:.1f} ps")
        distance, registers = reach[level]
        rows, paths = [], []
        for stage, (value, count, path, captured) in stages.items():
            if value is None:
                raise Failure(f"{level}: no endpoint in stage {stage}")
            fix = "at 40 um" if value > far else ("beside the path" if value > beside else "base layers")
            fits = within(cost, value)
            placed = {n: registers[n] for n in captured if n in registers}
            spread = f"{worst(distance, placed)[0]:.0f}" if placed else "no register"
            rows.append([stage, count, ps(value), fix, fits, spread])
            paths.append(f"{stage}: {path[0]} to {path[1]}")
        table(f"``{level}``: worst {lowest:+.1f} ps, sign-off {recorded:+.1f} ps, {skipped:,} scan endpoints left out "
              "(generated)",
              ["stage", "endpoints", "worst setup slack (ps)", "metal fix with one x2 NAND2",
               "one x2 NAND2 fits within (um)", "farthest register from a group (um)"], rows)
        for line in paths:
            print(line)
        print()


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        sys.exit(1)
