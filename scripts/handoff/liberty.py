"""Reading of the timing models that the hand-off carries, and their port arcs."""

import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    """The library group of a Liberty file, with every group, simple and complex attribute."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise LibertyError(f"{path}: expected {token!r}, found {found!r} at token {position}")
        position += 1

    def statement(parent):
        nonlocal position
        word = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            position += 1
            parent.attributes[word] = unquote(" ".join(value))
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(word, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(word, []).append(arguments)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise LibertyError(f"{path}: the file ends inside a group") from None
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, library, group):
        template = group.name()
        self.variables = []
        self.indexes = []
        if template != "scalar":
            templates = {entry.name(): entry for entry in library.children("lu_table_template")}
            if template not in templates:
                raise LibertyError(f"table template {template} is not defined")
            for number in (1, 2, 3):
                variable = templates[template].attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{number}") or templates[template].complex.get(f"index_{number}")
                if not index:
                    raise LibertyError(f"table {template} has no index_{number}")
                self.variables.append(variable)
                self.indexes.append(numbers(index[0][0]))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"a table of template {template} has no values")
        self.values = [numbers(row) for row in rows[0]]

    def at(self, **point):
        """The table's value at the given variables, interpolated linearly and held at its ends."""
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        if len(self.variables) != 2:
            raise LibertyError(f"table of {len(self.variables)} variables")
        first, second = (point[variable] for variable in self.variables)
        column = [interpolate(self.indexes[1], row, second) for row in self.values]
        return interpolate(self.indexes[0], column, first)


def interpolate(index, values, x):
    if len(index) != len(values):
        raise LibertyError(f"an index of {len(index)} points holds {len(values)} values")
    if len(index) == 1 or x <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if x <= index[i]:
            share = (x - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


class Arc:
    """One timing group of a pin: its type, the pin it relates to, and its tables by name.

    The router's timing model writes the early times of an arc in a second
    group of the same type that carries an sdf_cond.
    """

    def __init__(self, pin, related, kind, early, tables):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables


def cell_pins(library, cell_name):
    """{pin name: pin group} of the named cell, bus bits included."""
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.name()] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
    return cells[0], pins


def arcs(library, cell_name):
    """Every timing group of the cell's pins as an Arc."""
    _, pins = cell_pins(library, cell_name)
    found = []
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            tables = {group.kind: Table(library, group) for group in timing.groups}
            found.append(Arc(name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                             "sdf_cond" in timing.attributes, tables))
    return pins, found
