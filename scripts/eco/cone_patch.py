#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists.

Compares the release's synthesized netlist with that of the patched RTL,
finds every register, clock gate, block pin and output whose logic changed,
and writes the new cells of their fan-in cones as a Tcl file for an ECO
stage. A cone is copied down to registers, ports and block pins. It takes no
gate of the release along the way, even one that matches gate for gate: in the
routed database such a gate can stand far off, behind buffers that repair gave
its other loads.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}
CELL_SUFFIX = "_ASAP7_75t_"


def register_base(name):
    """Register name without the synthesis suffix ($_DFF_P_ and the like)."""
    return name.split("$")[0]


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


class Library:
    """Logic functions and pin directions of the standard cells."""

    def __init__(self, paths):
        self.functions = {}      # master -> {output pin: python expression}
        self.outputs = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.functions.setdefault(cell, {})
                    self.outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    self.outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.functions[cell][pin] = python_expression(match.group(1))


def python_expression(function):
    """Liberty function as a Python expression on integers used as bit vectors.

    Every operator of the kit's functions maps onto one of Python's, with the
    same binding of the negation; the caller masks the result.
    """
    if "'" in function or "^" in function:
        raise SystemExit(f"function {function!r} has an operator that is not read")
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+&|]|\d", function)
    mapping = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "(": "(", ")": ")",
               "0": "0", "1": "-1"}
    return " ".join(mapping.get(token, f"v[{token!r}]") for token in tokens)


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}          # instance -> (master, {pin: [bits]})
        self.driver = {}         # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        instance = None
        with open(path) as handle:
            for line in handle:
                if instance is None:
                    match = PORT.match(line)
                    if match:
                        direction, high, low, name = match.groups()
                        bits = [name] if high is None else [
                            f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                        (self.inputs if direction == "input" else self.outputs).update(bits)
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        master, name = match.groups()
                        instance = name[1:] if name.startswith("\\") else name
                        self.cells[instance] = (master, {})
                    continue
                if line.strip() == ");":
                    instance = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    raise SystemExit(f"unparsed line in {path}: {line.rstrip()}")
                pin, expression = match.groups()
                self.cells[instance][1][pin] = [unescape(bit) for bit in split_bits(expression)]
        for instance, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if is_output(master, pin):
                        self.driver[bit] = (instance, pin, index)
                    else:
                        self.loads[bit].append((instance, pin, index))

    def is_register(self, instance):
        return is_library_cell(self.cells[instance][0]) and SEQUENTIAL.match(self.cells[instance][0])


def unescape(bit):
    bit = bit.strip()
    return bit[1:] if bit.startswith("\\") else bit


def is_library_cell(master):
    return CELL_SUFFIX in master


LIBRARY = None
BLOCK_OUTPUTS = {}


def is_output(master, pin):
    if is_library_cell(master):
        return pin in LIBRARY.outputs[master]
    return pin in BLOCK_OUTPUTS.get(master, set())


class Signatures:
    """Structural signature of every net: gate, pin and input signatures."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [bit for bit in self.inputs_of(current) if bit not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return []
        instance, _, _ = driver
        master, pins = self.netlist.cells[instance]
        if not is_library_cell(master) or SEQUENTIAL.match(master):
            return []
        return [bits[0] for pin, bits in pins.items() if not is_output(master, pin)]

    def compute(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin, index = driver
        master, pins = self.netlist.cells[instance]
        if not is_library_cell(master):
            return ("block", instance, pin, index)
        if SEQUENTIAL.match(master):
            return ("register", register_base(instance), pin)
        inputs = tuple(sorted((name, self.memo[bits[0]]) for name, bits in pins.items()
                              if not is_output(master, name)))
        return hash((master, pin, inputs))


class Simulation:
    """Values of every net over random vectors, as integers of VECTORS bits.

    Register outputs, ports and block outputs are the leaves. A leaf draws the
    same values in both netlists, from a generator seeded with its name.
    """

    VECTORS = 1 << 16

    def __init__(self, netlist, assigned=None, vectors=VECTORS):
        self.netlist = netlist
        self.memo = {}
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.assigned = assigned

    def leaf(self, key):
        if self.assigned is not None:
            return self.assigned.get(key, 0)
        return random.Random(repr(key)).getrandbits(self.vectors)

    def support(self, net):
        """Leaves of a net's cone."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inputs = self.inputs_of(current)
            if inputs:
                stack.extend(inputs)
            else:
                key = self.leaf_key(current)
                if key is not None:
                    leaves.add(key)
        return leaves

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin, index = driver
        master = self.netlist.cells[instance][0]
        if not is_library_cell(master):
            return ("block", instance, pin, index)
        if SEQUENTIAL.match(master):
            return ("register", register_base(instance), pin)
        return ("cell", instance, pin)

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return []
        master, pins = self.netlist.cells[driver[0]]
        if not is_library_cell(master) or SEQUENTIAL.match(master):
            return []
        return [bits[0] for pin, bits in pins.items() if not is_output(master, pin)]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [bit for bit in self.inputs_of(current) if bit not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def compute(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.netlist.inputs:
            return self.leaf(("port", net))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        instance, pin, index = driver
        master, pins = self.netlist.cells[instance]
        if not is_library_cell(master):
            return self.leaf(("block", instance, pin, index))
        if SEQUENTIAL.match(master):
            return self.leaf(("register", register_base(instance), pin))
        if LIBRARY.functions[master].get(pin) is None:
            raise SystemExit(f"no function for {master}/{pin}")
        values = {name: self.memo[bits[0]] for name, bits in pins.items()
                  if not is_output(master, name)}
        function = LIBRARY.functions[master].get(pin)
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        return eval(function, {}, {"v": values}) & self.mask


EXHAUSTIVE_LEAVES = 22


def truth_table_leaves(keys):
    """Leaf values that run through every combination of the given leaves."""
    width = 1 << len(keys)
    values = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = block * 2
        while length < width:
            pattern |= pattern << length
            length *= 2
        values[key] = pattern & ((1 << width) - 1)
    return values, width


def same_function(release, old_net, patched, new_net):
    """True, False, or None when the cones have too many leaves to enumerate."""
    keys = sorted(Simulation(release).support(old_net) | Simulation(patched).support(new_net), key=repr)
    if len(keys) > EXHAUSTIVE_LEAVES:
        return None
    values, width = truth_table_leaves(keys)
    old_value = Simulation(release, values, width).of(old_net)
    new_value = Simulation(patched, values, width).of(new_net)
    return old_value == new_value


def endpoints(netlist):
    """Data inputs of registers, clock gates and blocks, and output ports."""
    points = {}
    for instance, (master, pins) in netlist.cells.items():
        library = is_library_cell(master)
        if library and not SEQUENTIAL.match(master):
            continue
        key_instance = register_base(instance) if library else instance
        for pin, bits in pins.items():
            if is_output(master, pin) or pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                points[(key_instance, pin, index)] = (instance, bit)
    for port in netlist.outputs:
        points[("port", port, 0)] = (None, port)
    return points


def read_database_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(unescape(match.group(2)))
    if not names:
        raise SystemExit(f"no instances read from {path}")
    return names


def block_outputs(paths):
    """Output pins of the blocks, from their abstracts."""
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    BLOCK_OUTPUTS.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    BLOCK_OUTPUTS[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of the routed release database")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a block")
    parser.add_argument("--liberty", action="append", default=[], help="cell library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    global LIBRARY
    LIBRARY = Library(args.liberty)
    block_outputs(args.block_lef)
    release = Netlist(args.release)
    patched = Netlist(args.patched)
    in_database = read_database_instances(args.database)
    release_signatures = Signatures(release)
    patched_signatures = Signatures(patched)
    release_values = Simulation(release)
    patched_values = Simulation(patched)

    # Changed and new endpoints
    release_points = endpoints(release)
    patched_points = endpoints(patched)
    release_registers = {register_base(name): name for name in release.cells
                         if release.is_register(name)}
    changed = []
    alike = []
    proved = []
    for key, (instance, net) in sorted(patched_points.items()):
        old = release_points.get(key)
        if old is not None and release_signatures.of(old[1]) == patched_signatures.of(net):
            continue
        if old is not None and release_values.of(old[1]) == patched_values.of(net):
            verdict = same_function(release, old[1], patched, net)
            if verdict is None:
                alike.append(key)
                continue
            if verdict:
                proved.append(key)
                continue
        changed.append((key, instance, net))
    removed_points = [key for key in release_points if key not in patched_points]

    # New registers keep the patched netlist's names
    new_registers = [name for name in patched.cells if patched.is_register(name)
                     and register_base(name) not in release_registers]

    # Cones: copy cells down to known nets
    new_cells = {}
    net_reference = {}

    def reference(net):
        if net in net_reference:
            return net_reference[net]
        signature = patched_signatures.of(net)
        if isinstance(signature, tuple):
            kind = signature[0]
            if kind == "const":
                result = ("const", net[-1])
            elif kind == "port":
                result = ("port", net)
            elif kind == "register":
                old_name = release_registers.get(signature[1])
                result = ("pin", old_name, signature[2]) if old_name else ("new", net)
            elif kind == "block":
                result = ("pin", signature[1], signature[2], signature[3])
            else:
                raise SystemExit(f"net {net} has no driver in the patched netlist")
        else:
            result = ("new", net)
        net_reference[net] = result
        return result

    pending = [net for _, _, net in changed]
    for name in new_registers:
        for pin, bits in patched.cells[name][1].items():
            if pin not in CLOCK_PINS and not is_output(patched.cells[name][0], pin):
                pending.extend(bits)
    while pending:
        net = pending.pop()
        if reference(net)[0] != "new":
            continue
        instance = patched.driver[net][0]
        if instance in new_cells or patched.is_register(instance):
            continue
        master, pins = patched.cells[instance]
        new_cells[instance] = (master, pins)
        for pin, bits in pins.items():
            if not is_output(master, pin):
                pending.extend(bits)

    # Clock of each new register: release flops on the same clock net
    clock_peers = {}
    for name in new_registers:
        clock = patched.cells[name][1]["CLK"][0]
        if clock not in patched.inputs:
            raise SystemExit(f"new register {name} is clocked by {clock}, not by a clock port")
        kind = patched.cells[name][0].split("x")[0]
        peers = [instance for instance, (master, pins) in release.cells.items()
                 if release.is_register(instance) and pins.get("CLK", [None])[0] == clock
                 and instance in in_database and master.split("x")[0] == kind]
        clock_peers[name] = peers

    def tcl_reference(ref):
        return "{" + " ".join(tcl_word(str(part)) for part in ref) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco/cone_patch.py from {args.release} (release)\n")
        out.write(f"# and {args.patched} (patched); regenerate it when either changes.\n")
        out.write("set eco_new_cells {\n")
        for instance, (master, pins) in sorted(new_cells.items()):
            connections = []
            for pin, bits in sorted(pins.items()):
                net = bits[0]
                if is_output(master, pin):
                    connections.append(f"{pin} {tcl_reference(('new', net))}")
                else:
                    connections.append(f"{pin} {tcl_reference(reference(net))}")
            out.write(f"  {{{tcl_word(instance)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\nset eco_new_registers {\n")
        for name in sorted(new_registers):
            master, pins = patched.cells[name]
            data = tcl_reference(reference(pins["D"][0]))
            output = tcl_reference(("new", pins["QN"][0]))
            out.write(f"  {{{tcl_word(name)} {master} {pins['CLK'][0]} {data} {output}}}\n")
        out.write("}\n\nset eco_clock_peers {\n")
        for name in sorted(new_registers):
            out.write(f"  {tcl_word(name)} {tcl_list(tcl_word(peer) for peer in clock_peers[name])}\n")
        out.write("}\n\nset eco_changed_endpoints {\n")
        for (key_instance, pin, index), instance, net in changed:
            if instance is None:
                out.write(f"  {{port {tcl_word(net)} {tcl_reference(reference(net))}}}\n")
                continue
            if register_base(instance) not in release_registers and \
                    patched.is_register(instance):
                continue
            old_name = release_registers.get(register_base(instance), instance)
            out.write(f"  {{{tcl_word(old_name)} {pin} {tcl_reference(reference(net))}}}\n")
        out.write("}\n")

    print(f"changed endpoints {len(changed)}, alike by enumeration {len(proved)}, "
          f"alike by random vectors only {len(alike)}, "
          f"new registers {len(new_registers)}, new cells {len(new_cells)}, "
          f"endpoints gone {len(removed_points)}")
    for key, instance, net in changed:
        print(f"changed: {key[0]} {key[1]} {key[2]}")
    for key in alike:
        print(f"alike by random vectors: {key[0]} {key[1]} {key[2]}")
    for key in removed_points:
        print(f"endpoint gone: {key}")
    if removed_points:
        raise SystemExit("the patched netlist lost endpoints of the release; the patch only adds and rewires")


if __name__ == "__main__":
    main()
