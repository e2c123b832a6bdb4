#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF(?P<edge>[HL])x\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
NON_SCAN = re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_")
BIT = re.compile(r"^(?P<name>.+)\[(?P<index>\d+)\]$")


class ScanError(Exception):
    pass


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []           # hierarchical names
        self.edges = []           # H or L for each flop
        self.clocks = set()
        self.inversions = 0       # flop stages and inverters on the path
        self.unsimulated = []     # blocks whose netlist was not given

    @property
    def length(self):
        return len(self.flops)

    def delay(self):
        # The testbench drives scan_in after the rising edge and samples
        # scan_out before the next one, so a chain that starts on a falling
        # edge gives its first bit back one cycle earlier.
        if not self.edges:
            return 0
        return self.length if self.edges[0] == "H" else self.length - 1


class Level:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.modules = modules
        self.cell_pins = cell_pins
        self.inputs = set(module.port_bits("input"))
        self.outputs = set(module.port_bits("output"))
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance in module.instances:
            directions = self.directions(instance.cell)
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    direction = "output" if pin.startswith("scan_out") else "input"
                for bit, name in zip(bits, pin_bits(pin, bits)):
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (instance, name)
                    else:
                        self.loads[bit].append((instance, name))
        for target, source in module.assigns:
            self.loads[source].append((None, target))
            self.drivers[target] = (None, source)
        self.chains = None
        self.blocks = {}

    def directions(self, cell):
        if cell in self.cell_pins:
            return self.cell_pins[cell]
        if cell in self.modules:
            return self.modules[cell].directions
        return {}

    def is_block(self, cell):
        return cell not in self.cell_pins

    # FORWARD THROUGH BUFFERS
    def successors(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out"):
                found.append(("port", net, inverters))
            for instance, pin in self.loads.get(net, ()):
                if instance is None:
                    stack.append((pin, inverters))
                elif pin == "A" and BUFFER.match(instance.cell):
                    stack.append((instance.pins["Y"][0], inverters))
                elif pin == "A" and INVERTER.match(instance.cell):
                    stack.append((instance.pins["Y"][0], inverters + 1))
                elif pin in ("A", "B") and AND_GATE.match(instance.cell) and self.gated_by_scan_enable(instance, pin):
                    stack.append((instance.pins["Y"][0], inverters))
                elif pin == "SI" and SCAN_FLOP.match(instance.cell):
                    found.append(("flop", instance, inverters))
                elif pin.startswith("scan_in") and self.is_block(instance.cell):
                    found.append(("block", (instance, pin), inverters))
        return found

    # A chain's last flop reaches its port through an AND with scan_en,
    # which holds scan_out at 0 in functional mode.
    def gated_by_scan_enable(self, instance, pin):
        other = "B" if pin == "A" else "A"
        if other not in instance.pins:
            return False
        enable, inverters = self.source(instance.pins[other][0])
        return enable == "scan_en" and inverters % 2 == 0

    # BACKWARD THROUGH BUFFERS AND CLOCK GATES
    def source(self, net, through_gates=False):
        inverters = 0
        for _ in range(256):
            if net in self.inputs:
                return net, inverters
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverters
            instance, pin = driver
            if instance is None:
                net = pin
            elif BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
                inverters += 1
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                return f"{instance.name}/{pin} ({instance.cell})", inverters
        return None, inverters

    def trace(self):
        if self.chains is not None:
            return self.chains
        module = self.module
        if "scan_in" not in module.ranges and "scan_in" not in module.directions:
            raise ScanError(f"{module.name} has no scan_in port")
        errors = []
        chains = {}
        chained = set()
        for port in module.bits("scan_in"):
            number = int(BIT.match(port).group("index")) if BIT.match(port) else 0
            chain = Chain(number)
            try:
                self.walk(port, chain, chained)
            except ScanError as error:
                errors.append(str(error))
                continue
            chains[number] = chain

        # EVERY FLOP ON A CHAIN
        for instance in module.instances:
            if NON_SCAN.match(instance.cell):
                errors.append(f"{instance.name} ({instance.cell}) is not a scan flop")
            elif SCAN_FLOP.match(instance.cell):
                if instance.name not in chained:
                    errors.append(f"scan flop {instance.name} is on no chain")
                enable, inverters = self.source(instance.pins["SE"][0])
                if enable != "scan_en" or inverters % 2:
                    errors.append(f"{instance.name}/SE comes from {enable}, not scan_en")
            elif self.is_block(instance.cell) and "scan_en" in instance.pins:
                enable, inverters = self.source(instance.pins["scan_en"][0])
                if enable != "scan_en" or inverters % 2:
                    errors.append(f"{instance.name}/scan_en comes from {enable}, not scan_en")
        if errors:
            shown = errors[:20] + ([f"... {len(errors) - 20} more"] if len(errors) > 20 else [])
            raise ScanError(f"{module.name}:\n  " + "\n  ".join(shown))
        self.chains = chains
        return chains

    def walk(self, port, chain, chained):
        module = self.module
        net = port
        while True:
            found = self.successors(net)
            if not found:
                raise ScanError(f"chain {chain.number}: the path from {net} reaches no scan flop and no scan_out")
            if len(found) > 1:
                ends = ", ".join(describe(item) for item in found[:4])
                raise ScanError(f"chain {chain.number}: {net} reaches {len(found)} scan inputs ({ends})")
            kind, item, inverters = found[0]
            chain.inversions += inverters
            if kind == "port":
                expected = f"scan_out[{chain.number}]" if "scan_out" in module.ranges else "scan_out"
                if item != expected:
                    raise ScanError(f"chain {chain.number} ends at {item}, not {expected}")
                return
            if kind == "flop":
                if item.name in chained:
                    raise ScanError(f"chain {chain.number}: {item.name} is reached twice")
                chained.add(item.name)
                chain.flops.append(item.name)
                chain.edges.append(SCAN_FLOP.match(item.cell).group("edge"))
                chain.inversions += 1
                clock, _ = self.source(item.pins["CLK"][0], through_gates=True)
                if clock not in self.inputs:
                    raise ScanError(f"chain {chain.number}: clock of {item.name} comes from {clock}, not a port")
                chain.clocks.add(clock)
                net = item.pins["QN"][0]
                continue
            instance, pin = item
            match = BIT.match(pin)
            index = int(match.group("index")) if match else 0
            out_bits = instance.pins.get("scan_out")
            if out_bits is None:
                raise ScanError(f"chain {chain.number}: block {instance.name} has no scan_out")
            if instance.cell in self.modules:
                if instance.cell not in self.blocks:
                    self.blocks[instance.cell] = Level(self.modules[instance.cell], self.modules, self.cell_pins)
                inner = self.blocks[instance.cell].trace()
                if index not in inner:
                    raise ScanError(f"chain {chain.number}: {instance.name} has no chain {index}")
                part = inner[index]
                chain.flops.extend(f"{instance.name}.{name}" for name in part.flops)
                chain.edges.extend(part.edges)
                chain.inversions += part.inversions
                for clock in part.clocks:
                    outer, _ = self.source(instance.pins[clock][0], through_gates=True)
                    if outer not in self.inputs:
                        raise ScanError(f"chain {chain.number}: {instance.name}/{clock} comes from {outer}")
                    chain.clocks.add(outer)
                chain.unsimulated.extend(part.unsimulated)
            else:
                chain.unsimulated.append(f"{instance.name} ({instance.cell}) chain {index}")
            net = out_bits[len(out_bits) - 1 - index]


def describe(item):
    kind, value, _ = item
    if kind == "port":
        return value
    if kind == "flop":
        return f"{value.name}/SI"
    return f"{value[0].name}/{value[1]}"


def check_order(chain):
    # Falling-edge flops must lead their chain, so that every flop shifts
    # once a cycle.
    for position in range(1, len(chain.edges)):
        if chain.edges[position - 1] == "H" and chain.edges[position] == "L":
            raise ScanError(f"chain {chain.number}: falling-edge flop {chain.flops[position]} "
                            f"follows rising-edge flop {chain.flops[position - 1]}")


# TESTBENCH FILES
def write_dut(path, module, clocks):
    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            value = "scan_clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, chains, width):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    simulated = [chain for chain in chains if not chain.unsimulated]
    lines = [
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int CHAIN_COUNT = {len(simulated)};",
        f"localparam int CHAIN_NUMBER [CHAIN_COUNT] = {array(c.number for c in simulated)};",
        f"localparam int CHAIN_DELAY [CHAIN_COUNT] = {array(c.delay() for c in simulated)};",
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = {array(c.inversions % 2 for c in simulated)};",
        f"localparam int LONGEST = {max(c.delay() for c in simulated)};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stubs(path, modules, level_modules, cell_pins):
    seen = {}
    for module in level_modules:
        for instance in module.instances:
            if instance.cell in cell_pins or instance.cell in modules:
                continue
            widths = seen.setdefault(instance.cell, {})
            for pin, bits in instance.pins.items():
                widths[pin] = max(widths.get(pin, 0), len(bits))
    lines = []
    for name, widths in sorted(seen.items()):
        # A block without its netlist is left empty: its chains are only
        # traced to its pins.
        lines.append(f"module {name} ({', '.join(widths)});")
        for pin, width in widths.items():
            lines.append(f"  input [{max(width, 1) - 1}:0] {pin};")
        lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sorted(seen)


def prepare(args):
    modules = {}
    for path in [args.netlist] + args.block:
        if not os.path.isfile(path):
            raise ScanError(f"no netlist {path}")
        for name, module in netlist.read(path).items():
            modules.setdefault(name, module)
    top = netlist.top_module(netlist.read(args.netlist), args.top)

    used = {instance.cell for module in modules.values() for instance in module.instances}
    used -= set(modules)
    own_pins = cell_models.read_pins(args.model)
    cell_names = {cell for cell in used
                  if cell in own_pins or cell_models.FLAVOUR.match(cell)}
    cell_pins, extra = cell_models.model_set(cell_names, args.kit_dir, args.model)

    level = Level(top, modules, cell_pins)
    chains = [level.trace()[number] for number in sorted(level.trace())]
    if not chains:
        raise ScanError(f"{top.name}: no chains found")
    for chain in chains:
        check_order(chain)
    clocks = sorted({clock for chain in chains for clock in chain.clocks})
    if not any(not chain.unsimulated for chain in chains):
        raise ScanError(f"{top.name}: every chain runs through a block without its netlist")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(extra + "\n")
    stubs = write_stubs(os.path.join(args.out, "blocks.v"), modules, modules.values(), cell_pins)
    width = len(top.bits("scan_in"))
    write_table(os.path.join(args.out, "scan_chains.svh"), chains, width)
    write_dut(os.path.join(args.out, "scan_dut.svh"), top, clocks)

    sources = cell_models.kit_files(args.kit_dir) + args.model
    sources += [os.path.join(args.out, "cells.v"), os.path.join(args.out, "blocks.v")]
    sources += [args.netlist] + args.block + [args.testbench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{args.out}\n")
        handle.write("\n".join(sources) + "\n")

    summary = {
        "level": top.name,
        "netlist": args.netlist,
        "blocks": args.block,
        "clocks": clocks,
        "stubs": stubs,
        "chains": [{
            "number": chain.number,
            "length": chain.length,
            "delay": chain.delay(),
            "inverts": chain.inversions % 2,
            "clocks": sorted(chain.clocks),
            "falling_edge": chain.edges.count("L"),
            "unsimulated": chain.unsimulated,
        } for chain in chains],
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.number} length {chain.length} clock {','.join(sorted(chain.clocks))}\n")
            for name in chain.flops:
                handle.write(f"  {name}\n")
    for chain in chains:
        where = "simulated" if not chain.unsimulated else "traced to " + ", ".join(chain.unsimulated)
        print(f"chain {chain.number:2d}: {chain.length:4d} flops on {','.join(sorted(chain.clocks))}, "
              f"{'inverting' if chain.inversions % 2 else 'non-inverting'}, {where}")


LOG_CHAIN = re.compile(r"^SCAN chain (\d+) delay (\d+) compared (\d+) mismatches (\d+)$")


def judge(args):
    with open(args.chains) as handle:
        summary = json.load(handle)
    if not os.path.isfile(args.log):
        raise ScanError(f"no simulation log {args.log}")
    results = {}
    verdicts = []
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            match = LOG_CHAIN.match(line)
            if match:
                number = int(match.group(1))
                if number in results:
                    raise ScanError(f"chain {number} reported twice")
                results[number] = tuple(int(group) for group in match.groups()[1:])
            elif line in ("SCAN PASS", "SCAN FAIL"):
                verdicts.append(line)
    failures = []
    simulated = 0
    longest = max((chain["delay"] for chain in summary["chains"] if not chain["unsimulated"]), default=0)
    pattern = 2 * (longest + 16)
    for chain in summary["chains"]:
        number = chain["number"]
        if chain["unsimulated"]:
            print(f"chain {number:2d}: traced to {', '.join(chain['unsimulated'])}, not simulated here")
            continue
        simulated += 1
        if number not in results:
            failures.append(f"chain {number}: no result in the log")
            continue
        delay, compared, mismatches = results.pop(number)
        state = "ok" if mismatches == 0 and compared == pattern and delay == chain["delay"] else "FAIL"
        print(f"chain {number:2d}: {chain['length']:4d} flops, {compared} bits compared, "
              f"{mismatches} wrong: {state}")
        if state != "ok":
            failures.append(f"chain {number}: {mismatches} of {compared} bits wrong")
    if results:
        failures.append(f"log reports unknown chains {sorted(results)}")
    if verdicts != ["SCAN PASS"]:
        failures.append(f"testbench verdict {verdicts or 'missing'}")
    if simulated == 0:
        failures.append("no chain simulated")
    if failures:
        raise ScanError("\n".join(failures))
    netlists = " ".join([summary["netlist"]] + summary["blocks"])
    print(f"SCAN SHIFT PASS {summary['level']}: {simulated} chains simulated ({netlists})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--block", action="append", default=[], help="netlist of a block instantiated in it")
    step.add_argument("--top")
    step.add_argument("--kit-dir", required=True)
    step.add_argument("--model", action="append", default=[])
    step.add_argument("--testbench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            judge(args)
    except (ScanError, netlist.NetlistError, cell_models.CellError) as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
