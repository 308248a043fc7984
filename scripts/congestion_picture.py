#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCALE = 4  # pixels per um
MARGIN = 16
COLUMNS = ["layer", "direction", "column", "row", "x0", "y0", "x1", "y1", "capacity", "usage"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")

# FONT
# Rows of a 5 x 7 bitmap, top row first, one hex byte per row with the left pixel as bit 4.
GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "%": "18190204081303",
    "(": "02040808080402", ")": "08040202020408", "-": "0000001F000000", ":": "000C0C000C0C00",
    "/": "00010204081000", "+": "0004041F040400", ">": "08040201020408", "=": "00001F001F0000",
}
FONT = {char: np.array([[(int(code[2 * row:2 * row + 2], 16) >> (4 - bit)) & 1 for bit in range(5)]
                        for row in range(7)], dtype=bool) for char, code in GLYPHS.items()}
TEXT_SIZE = 2  # pixels per font dot
LINE = 9 * TEXT_SIZE


def text_width(text):
    return len(text) * 6 * TEXT_SIZE


def write_text(image, left, top, text, colour=(0, 0, 0)):
    for index, char in enumerate(text.upper()):
        if char not in FONT:
            raise ValueError(f"no glyph for {char!r} in {text!r}")
        dots = np.kron(FONT[char], np.ones((TEXT_SIZE, TEXT_SIZE), dtype=bool))
        x = left + index * 6 * TEXT_SIZE
        image[top:top + dots.shape[0], x:x + dots.shape[1]][dots] = colour


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[y].astype(np.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    # Blue when empty, through green and yellow, to red at capacity. A tile over capacity is
    # drawn magenta, apart from the scale.
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    blend = (position - low)[..., None]
    result = stops[low] * (1 - blend) + stops[low + 1] * blend
    result[np.asarray(fraction) > 1.0] = (200, 0, 200)
    return result


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def outline(panel, box, thickness, shade):
    height, width, _ = panel.shape
    left, bottom, right, upper = (int(round(value * SCALE)) for value in box)
    left, right = max(left, 0), min(right, width - 1)
    bottom, upper = max(bottom, 0), min(upper, height - 1)
    for step in range(thickness):
        panel[height - 1 - upper + step, left:right + 1] = shade
        panel[height - 1 - bottom - step, left:right + 1] = shade
        panel[height - 1 - upper:height - bottom, left + step] = shade
        panel[height - 1 - upper:height - bottom, right - step] = shade


# TILE TABLE
def read_tiles(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"FAIL  {path}: header is {header}, not {COLUMNS}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[0] not in LAYERS or fields[1] not in ("horizontal", "vertical"):
                    raise ValueError
                values = [int(fields[2]), int(fields[3])] + [float(value) for value in fields[4:8]] \
                    + [int(fields[8]), int(fields[9])]
                if min(values[:2] + values[6:]) < 0 or values[4] <= values[2] or values[5] <= values[3]:
                    raise ValueError
            except ValueError:
                sys.exit(f"FAIL  {path} line {number} is not a gcell row: {line.rstrip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"FAIL  {path} holds no gcell")
    return rows


def grids(rows, path):
    columns = max(row[2] for row in rows) + 1
    lines = max(row[3] for row in rows) + 1
    direction = {}
    capacity = {name: np.full((columns, lines), -1) for name in LAYERS}
    usage = {name: np.zeros((columns, lines), dtype=int) for name in LAYERS}
    bounds = np.zeros((columns, lines, 4))
    for layer, way, column, row, x0, y0, x1, y1, tracks, used in rows:
        if direction.setdefault(layer, way) != way:
            sys.exit(f"FAIL  {path}: {layer} is listed both horizontal and vertical")
        if capacity[layer][column, row] >= 0:
            sys.exit(f"FAIL  {path}: {layer} tile ({column}, {row}) is listed twice")
        capacity[layer][column, row] = tracks
        usage[layer][column, row] = used
        bounds[column, row] = (x0, y0, x1, y1)
    for layer in LAYERS:
        missing = int((capacity[layer] < 0).sum())
        if missing:
            sys.exit(f"FAIL  {path}: {missing} of {columns * lines} tiles of {layer} are missing")
        if capacity[layer].sum() == 0:
            sys.exit(f"FAIL  {path}: {layer} has no capacity in any tile")
    return direction, capacity, usage, bounds


# LAYOUT
def read_layout(path, sizes):
    units = die = strip = None
    macros = []
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif words[0] in ("COMPONENTS", "REGIONS"):
                section = words[0]
                text = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section:
                text += " " + line.strip()
                if not line.rstrip().endswith(";"):
                    continue
                statement, text = text, ""
                if section == "REGIONS" and "PD_AO" in statement:
                    strip = [float(value) / units for value in re.findall(r"-?\d+", statement)][:4]
                elif section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match and match.group(2) in sizes:
                        width, height = sizes[match.group(2)]
                        if match.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = float(match.group(3)) / units, float(match.group(4)) / units
                        macros.append((x, y, x + width, y + height))
    if units is None or die is None or strip is None or not macros:
        sys.exit(f"FAIL  {path} has no units, die area, PD_AO region or macro")
    return die, strip, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", required=True, help="gcells.tsv of flow/congestion.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", required=True, help="name of the layout, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = lef_sizes([platform / f"{macro}.lef" for macro in MACROS])
    die, strip, macros = read_layout(args.def_file, sizes)
    direction, capacity, usage, bounds = grids(read_tiles(args.tiles), args.tiles)
    if abs(bounds[-1, -1, 2] - die[0]) > 0.01 or abs(bounds[-1, -1, 3] - die[1]) > 0.01:
        sys.exit(f"FAIL  the gcell grid ends at ({bounds[-1, -1, 2]}, {bounds[-1, -1, 3]}) um, "
                 f"the die at ({die[0]}, {die[1]}) um")

    # PANELS
    # Each direction's layers are summed, tracks used over tracks available, so a tile over
    # 100% has more wires than its layers of that direction can hold.
    panels = []
    for way in ("horizontal", "vertical"):
        names = [name for name in LAYERS if direction[name] == way]
        if not names:
            sys.exit(f"FAIL  {args.tiles} has no {way} layer")
        tracks = sum(capacity[name] for name in names)
        used = sum(usage[name] for name in names)
        ratio = np.where(tracks > 0, used / np.maximum(tracks, 1), np.where(used > 0, np.inf, 0.0))
        panels.append((way, names, ratio))

    # CAPTIONS
    # Obstructions and straps fill whole tiles, so the busiest tile with a free track is named
    # rather than the first full one.
    tiles = bounds.shape[0] * bounds.shape[1]
    title = [f"{args.label}: gcell usage over capacity at global route",
             "each panel sums the tracks of the layers of one direction"]
    note = "usage counts the tracks that macro obstructions and supply straps take"
    captions = []
    for way, names, ratio in panels:
        over = int((ratio > 1.0).sum())
        full = int((ratio == 1.0).sum())
        busiest = np.unravel_index(int(np.argmax(np.where(ratio < 1.0, ratio, -1.0))), ratio.shape)
        x0, y0 = bounds[busiest][:2]
        captions.append((f"{way} {' + '.join(names)} summed: {over} of {tiles} tiles over 100% "
                         f"({100.0 * over / tiles:.2f}%)",
                         f"{full} full, busiest with a free track {100.0 * ratio[busiest]:.1f}% at "
                         f"({x0:.1f}, {y0:.1f}) um", over, full, busiest))

    # PICTURE
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    legend = 150
    longest = max(text_width(text) for text in title + [note] + [line for caption in captions for line in caption[:2]])
    image_width = max(MARGIN + width + legend, 2 * MARGIN + longest)
    image_height = MARGIN + (len(title) + 1) * LINE + len(panels) * (2 * LINE + 4 + height + MARGIN) + LINE
    image = np.full((image_height, image_width, 3), 255.0)
    pixels = np.floor(bounds * SCALE).astype(int)

    for index, text in enumerate(title):
        write_text(image, MARGIN, MARGIN + index * LINE, text)
    top = MARGIN + (len(title) + 1) * LINE
    report = []
    for (way, names, ratio), (first, second, over, full, busiest) in zip(panels, captions):
        x0, y0, x1, y1 = bounds[busiest]
        write_text(image, MARGIN, top, first)
        write_text(image, MARGIN, top + LINE, second)
        top += 2 * LINE + 4
        panel = np.full((height, width, 3), 255.0)
        shades = colour(ratio)
        for column in range(ratio.shape[0]):
            for row in range(ratio.shape[1]):
                left, bottom, right, upper = pixels[column, row]
                panel[height - upper:height - bottom, left:right] = shades[column, row]

        for box in macros:
            outline(panel, box, 2, (0, 0, 0))
        outline(panel, strip, 2, (255, 255, 255))
        outline(panel, (x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5), 2, (0, 0, 0))
        outline(panel, (0, 0, die[0], die[1]), 1, (0, 0, 0))
        image[top:top + height, MARGIN:MARGIN + width] = panel

        # SCALE
        bar_left = MARGIN + width + 20
        bar_top = top + 10
        bar_height = height - 50
        bar = colour(np.linspace(1.0, 0.0, bar_height))
        image[bar_top:bar_top + bar_height, bar_left:bar_left + 20] = bar[:, None, :]
        for percent in (0, 25, 50, 75, 100):
            mark = bar_top + int((1.0 - percent / 100.0) * (bar_height - 1))
            image[mark, bar_left + 20:bar_left + 26] = 0
            write_text(image, bar_left + 30, mark - 7, f"{percent}%")
        image[top + height - 24:top + height - 4, bar_left:bar_left + 20] = colour(np.array([2.0]))[0]
        write_text(image, bar_left + 30, top + height - 21, ">100%")
        top += height + MARGIN

        report.append(f"{way:10} {'+'.join(names):8} tiles over 100% {over:5d} of {tiles} "
                      f"({100.0 * over / tiles:.3f}%), full {full:5d}, over 90% {int((ratio > 0.9).sum()):5d}, "
                      f"busiest with a free track {100.0 * ratio[busiest]:.1f}% at ({x0:.2f}, {y0:.2f}) "
                      f"({x1:.2f}, {y1:.2f}) um")

    write_text(image, MARGIN, top, note)
    write_png(Path(args.out), image)
    print("\n".join(report))
    print(f"{image_width} x {image_height} pixels, {len(macros)} macros")


if __name__ == "__main__":
    main()
