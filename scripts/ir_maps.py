#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv")
parser.add_argument("--nets", nargs="+", default=["VDD_SW", "VDD_AO"])
parser.add_argument("--supply", type=float, default=0.7, help="volts at the typical corner")
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--def", dest="def_file", required=True, help="layout, for the die outline")
parser.add_argument("--images", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

SCALE = 3  # pixels per um


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[y].astype(np.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    # Blue at no drop, through green and yellow, to red at the limit. The sign-off command
    # judges the drop; the maps only show it.
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    blend = (position - low)[..., None]
    return stops[low] * (1 - blend) + stops[low + 1] * blend


die = None
units = None
with open(args.def_file) as handle:
    for text in handle:
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        if text.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            break
if die is None or units is None:
    sys.exit(f"FAIL  no die area in {args.def_file}")
width = int(die[0] * SCALE) + 1
height = int(die[1] * SCALE) + 1
limit_v = args.supply * args.limit_pct / 100.0
report = ["net     pins    worst_mv  worst_pct  limit_pct  worst_at_um"]
Path(args.images).mkdir(parents=True, exist_ok=True)
for net in args.nets:
    path = Path(args.ir) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"FAIL  {path} is missing")
    xs, ys, volts = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"FAIL  {path} holds no pin")
    drop = args.supply - np.array(volts)
    worst = int(np.argmax(drop))

    # PICTURE
    # Each pixel shows the largest drop among the pins inside it. The scale runs from no
    # drop to the rail's worst drop, shown by the colour bar on the right, so that the
    # always-on rail's small drop still shows its shape.
    grid = np.full((height, width), -1.0)
    column = (np.array(xs) * SCALE).astype(int).clip(0, width - 1)
    line = (height - 1 - np.array(ys) * SCALE).astype(int).clip(0, height - 1)
    np.maximum.at(grid, (line, column), drop)
    for shift in (1, 2):
        empty = grid < 0
        grid[shift:][empty[shift:]] = grid[:-shift][empty[shift:]]
    image = np.full((height, width + 30, 3), 255.0)
    image[:, :width][grid < 0] = (225, 225, 225)
    placed = grid >= 0
    image[:, :width][placed] = colour(grid[placed] / max(drop[worst], 1e-6))
    bar = colour(np.linspace(1.0, 0.0, height))
    image[:, width + 10:width + 25] = bar[:, None, :]
    write_png(Path(args.images) / f"ir_{net.lower()}.png", image)

    pct = 100.0 * drop[worst] / args.supply
    report.append(f"{net:7} {len(volts):7} {1000 * drop[worst]:9.2f} {pct:10.3f} {args.limit_pct:10.2f}  "
                  f"({xs[worst]:.1f}, {ys[worst]:.1f})")

Path(args.out).write_text("\n".join(report) + "\n")
print("\n".join(report))
