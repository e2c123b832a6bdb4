"""Pins, supply ports and obstructions of a block's abstract."""

from pathlib import Path


class Abstract:
    def __init__(self, path):
        self.size = None
        self.symmetry = []
        self.pins = {}          # name: {"direction", "use", "ports": [[(layer, x0, y0, x1, y1)]]}
        self.obstructions = []  # (layer, x0, y0, x1, y1)
        self.read(Path(path).read_text())

    def read(self, text):
        pin = None
        port = None
        layer = None
        in_obstructions = False
        for raw in text.splitlines():
            line = raw.split("#")[0].strip().rstrip(";").strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "SYMMETRY":
                self.symmetry = words[1:]
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "ports": []}
                self.pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                port = []
                pin["ports"].append(port)
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = (layer, *(float(value) for value in words[1:5]))
                if in_obstructions:
                    self.obstructions.append(box)
                elif port is not None:
                    port.append(box)
            elif words[0] == "END":
                if in_obstructions and len(words) == 1:
                    in_obstructions = False
                elif port is not None and len(words) == 1:
                    port = None
                elif pin is not None and len(words) == 2 and words[1] in self.pins:
                    pin = None
                    port = None

    def edge(self, box):
        """The die edge that a pin shape touches, or "inside"."""
        _, x0, y0, x1, y1 = box
        width, height = self.size
        tolerance = 1e-6
        if x0 <= tolerance:
            return "west"
        if x1 >= width - tolerance:
            return "east"
        if y1 >= height - tolerance:
            return "north"
        if y0 <= tolerance:
            return "south"
        return "inside"

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}
