#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Colour ramp from no drop (dark blue) through green and yellow to the top of the scale (red).
RAMP = np.array([[20, 30, 90], [30, 120, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
OUTLINE = np.array([255, 255, 255], dtype=np.uint8)
EMPTY = np.array([40, 40, 40], dtype=np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def colour(values):
    position = np.clip(values, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    share = (position - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(np.uint8)


def macro_boxes(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", Path(lef).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def drop_map(voltage_file, net, volts, width, height, scale):
    """Worst drop in percent in each pixel, and each instance's own."""
    drops = np.full((height, width), np.nan)
    instances = {}
    with open(voltage_file) as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            x, y, value = float(row[3]), float(row[4]), float(row[5])
            drop = (volts - value) if net != "VSS" else value
            instances[row[0]] = max(instances.get(row[0], drop), drop) / volts * 100
            i, j = min(int(y * scale), height - 1), min(int(x * scale), width - 1)
            if np.isnan(drops[i, j]) or drop > drops[i, j]:
                drops[i, j] = drop
    return drops / volts * 100, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder whose ir/ holds NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die", nargs=2, type=float, default=[424.32, 265.68])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--top", type=float, default=4.5, help="drop in percent at the top of the colour scale")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per micron")
    args = parser.parse_args()

    width, height = int(args.die[0] * args.scale) + 1, int(args.die[1] * args.scale) + 1
    boxes = macro_boxes(args.def_file, args.lef)
    panels = []
    for net in ("VDD", "VSS"):
        voltage_file = Path(args.run) / "ir" / f"{net}.voltage.csv"
        if not voltage_file.exists():
            sys.exit(f"{voltage_file} missing")
        drops, instances = drop_map(voltage_file, net, args.volts, width, height, args.scale)
        image = colour(np.nan_to_num(drops, nan=0) / args.top)
        image[np.isnan(drops)] = EMPTY
        # A partition is one load to the top, so its box takes the colour of its drop.
        for name, x0, y0, x1, y1 in boxes:
            i0, i1 = int(y0 * args.scale), min(int(y1 * args.scale), height - 1)
            j0, j1 = int(x0 * args.scale), min(int(x1 * args.scale), width - 1)
            if name in instances:
                image[i0:i1 + 1, j0:j1 + 1] = colour(np.array(instances[name] / args.top)) // 2 + EMPTY // 2
            image[i0:i1 + 1, [j0, j1]] = OUTLINE
            image[[i0, i1], j0:j1 + 1] = OUTLINE
        panels.append(image[::-1])
        print(f"{net}: worst {np.nanmax(drops):.2f}% in {voltage_file}")
    gap = np.full((height, 6, 3), 255, dtype=np.uint8)
    bar = colour(np.linspace(1, 0, height))[:, None, :].repeat(12, axis=1)
    write_png(args.png, np.concatenate([panels[0], gap, panels[1], gap, bar], axis=1))


if __name__ == "__main__":
    main()
