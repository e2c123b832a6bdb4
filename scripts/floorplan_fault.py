#!/usr/bin/env python3
"""Write a copy of a placed way with one pin on the wrong edge and one SRAM turned."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Move the first request pin to the west edge.
pin = re.search(r"(- req_op\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.S)
if not pin:
    raise SystemExit("no req_op[0] pin in %s" % source)
text = text[:pin.start(2)] + "0" + text[pin.end(2):pin.start(5)] + "E" + text[pin.end(5):]

# Turn the first SRAM so that its pins face the other way.
sram = re.search(r"(- \S+ fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )(\w+)", text)
if not sram:
    raise SystemExit("no SRAM in %s" % source)
turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[sram.group(2)]
text = text[:sram.start(2)] + turned + text[sram.end(2):]

import os
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
open(target, "w").write(text)
