import glob
import os
import re

FLAVOUR = re.compile(r"^(?P<base>.+_ASAP7_75t_)(?P<vt>R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(([^)]*)\)\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


class CellError(Exception):
    pass


def kit_files(kit_dir):
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise CellError(f"no cell models in {kit_dir}")
    return files


def read_pins(paths):
    """Pin directions of every module in the given model files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in MODULE.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            body = body[:body.find("endmodule")] if "endmodule" in body else body
            pins = {}
            for direction, names in DIRECTION.findall(body):
                names = re.sub(r"\b(wire|logic|reg)\b|\[[^\]]*\]", " ", names)
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = direction
            order = [name.strip() for name in match.group(2).split(",") if name.strip()]
            cells[match.group(1)] = (order, pins)
    return cells


def model_set(cell_names, kit_dir, own_model_files):
    """Pins of every cell used, and the Verilog text of the wrappers and empty
    cells that the kit lacks. Other Vt flavours reuse the RVT model, whose
    function is the same."""
    kit = read_pins(kit_files(kit_dir))
    own = read_pins(own_model_files)
    pins = {}
    extra = []
    missing = []
    for name in sorted(cell_names):
        if name in own:
            pins[name] = own[name][1]
            continue
        if name in kit:
            pins[name] = kit[name][1]
            continue
        match = FLAVOUR.match(name)
        twin = match.group("base") + "R" if match else None
        if twin in kit:
            order, directions = kit[twin]
            pins[name] = directions
            lines = [f"module {name} ({', '.join(order)});"]
            lines += [f"  {directions[pin]} {pin};" for pin in order]
            connections = ", ".join(f".{pin}({pin})" for pin in order)
            lines += [f"  {twin} rvt ({connections});", "endmodule", ""]
            extra.extend(lines)
        elif match and re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            # Physical cells without pins have no model in the kit.
            pins[name] = {}
            extra += [f"module {name};", "endmodule", ""]
        else:
            missing.append(name)
    if missing:
        raise CellError("no model for cells: " + ", ".join(missing))
    return pins, "\n".join(extra)
