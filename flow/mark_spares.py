#!/usr/bin/env python3
"""Mark the spare groups and revision tie pairs on a picture of the whole die, and the groups that a fix used."""

import argparse
import re
import subprocess


def groups_of(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components, re.M):
        spare = re.match(r"spare_(\d+)_", name)
        tie = re.match(r"(.*u_bit)\.u_tie_(high|low)$", name.replace("\\", ""))
        key = ("spare", spare.group(1)) if spare else ("tie", tie.group(1)) if tie else None
        if key is None:
            continue
        x, y = int(x) / units, int(y) / units
        box = boxes.setdefault(key, [x, y, x, y])
        boxes[key] = [min(box[0], x), min(box[1], y), max(box[2], x + 1.0), max(box[3], y + 0.27)]
    return die, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--width", type=int, help="final width in pixels")
    parser.add_argument("--used", action="append", default=[], metavar="GROUP",
                        help="a spare group that a fix used, such as spare_38, marked in lime green")
    args = parser.parse_args()

    die, boxes = groups_of(args.def_file)
    if not any(kind == "spare" for kind, _ in boxes):
        raise SystemExit("no spare groups in %s" % args.def_file)
    used = {group.replace("spare_", "") for group in args.used}
    missing = sorted(used - {number for kind, number in boxes if kind == "spare"})
    if missing:
        raise SystemExit("no spare group %s in %s" % (", ".join("spare_" + number for number in missing), args.def_file))
    width = (die[2] - die[0]) / args.resolution
    height = (die[3] - die[1]) / args.resolution
    margin = 1.0 / args.resolution
    stroke = max(2, round(3 * width / (args.width or width)))
    draw = []
    for (kind, number), (x0, y0, x1, y1) in sorted(boxes.items(), key=lambda item: item[0][1] in used):
        colour = "blue" if kind == "tie" else "lime" if number in used else "red"
        left = (x0 - die[0]) / args.resolution - margin
        right = (x1 - die[0]) / args.resolution + margin
        top = height - (y1 - die[1]) / args.resolution - margin
        bottom = height - (y0 - die[1]) / args.resolution + margin
        draw += ["-stroke", colour, "-draw", "rectangle %d,%d %d,%d" % (left, top, right, bottom)]
    command = ["convert", args.picture, "-fill", "none", "-strokewidth", str(stroke)] + draw
    if args.width:
        command += ["-resize", "%dx" % args.width, "-colors", "64"]
    subprocess.run(command + [args.picture], check=True)
    spares = sum(1 for kind, _ in boxes if kind == "spare")
    print("%s: %d spare groups (%d used) and %d revision pairs marked" % (args.picture, spares, len(used),
                                                                         len(boxes) - spares))


if __name__ == "__main__":
    main()
