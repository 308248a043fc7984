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

# UNITS
# First match wins. Cells that belong to no unit (clock, hold and port buffers) are drawn grey.
UNITS = [
    ("segment buffers, ingress and reader", ("u_core.u_ingress", "u_core.u_reader"), (70, 130, 220)),
    ("pricing lanes", ("u_core.u_parse.u_lane",), (240, 150, 30)),
    ("price tables", ("u_core.u_parse.",), (250, 210, 90)),
    ("cost window", ("u_core.u_parse.u_window",), (60, 180, 90)),
    ("recurrence", ("u_core.u_parse.u_select",), (220, 50, 50)),
    ("trace store", ("u_core.u_trace.",), (150, 90, 200)),
    ("traceback", ("u_core.u_traceback",), (230, 110, 190)),
    ("control and BIST", ("u_core.u_ctrl", "u_core.u_bist", "u_core."), (120, 200, 220)),
    ("always-on", ("u_regs", "u_power", "u_iso"), (40, 40, 40)),
]
UNLISTED = (175, 175, 175)
SKIP = re.compile(r"^(FILLER|TAP|PHY_EDGE|ENDCAP)")
SPARE = re.compile(r"^(u_core\.)?spare_g(\d+)_")


def unit_of(name):
    name = name.replace("\\", "")
    if SPARE.match(name):
        return None
    best = None
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return None if best is None else best[0]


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


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[y].astype(np.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-plan", help="plan of an ECO, whose added cells are drawn over a faded picture")
    parser.add_argument("--spares", action="store_true", help="draw the spare groups over a faded picture")
    parser.add_argument("--fix", help="changed-net listing of a metal-only fix, drawn with its used spares")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32",
                                                    "fakeregfile_64x64")]
    sizes = lef_sizes(lefs)

    fix_nets = None
    if args.fix:
        fix_nets = {line.split()[2]: None for line in Path(args.fix).read_text().splitlines() if line.startswith("net ")}
        if not fix_nets:
            sys.exit(f"FAIL  {args.fix} lists no changed net")

    # LAYOUT
    units = None
    die = None
    strip = None
    cells = []
    section = None
    text = ""
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif words[0] in ("COMPONENTS", "REGIONS", "NETS"):
                section = words[0]
                text = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                text += " " + line.strip()
                if not line.rstrip().endswith(";"):
                    continue
                statement, text = text, ""
                if section == "NETS":
                    head = re.match(r"\s*- (\S+)", statement)
                    if head and fix_nets is not None and head.group(1).replace("\\", "") in fix_nets:
                        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                        fix_nets[head.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in pins
                                                                    if i != "PIN"]
                elif section == "REGIONS" and "PD_AO" in statement:
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", statement)]
                    strip = numbers[:4]
                elif section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match and not SKIP.match(match.group(1)):
                        cells.append((match.group(1), match.group(2), float(match.group(3)) / units,
                                      float(match.group(4)) / units, match.group(5)))
    if units is None or die is None or strip is None or not cells:
        sys.exit(f"FAIL  {args.def_file} has no units, die area, PD_AO region or placed cells")
    unknown = sorted({master for _, master, _, _, _ in cells} - set(sizes))
    if unknown:
        sys.exit(f"FAIL  masters without a LEF size: {unknown[:5]}")

    # PICTURE
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    image = np.full((height, width, 3), 255.0)
    counts = [0] * len(UNITS)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
        bottom, top = height - int(y0 * SCALE), height - max(int(y1 * SCALE), int(y0 * SCALE) + 1)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    for name, master, x, y, orient in cells:
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        unit = unit_of(name)
        colour = UNLISTED if unit is None else UNITS[unit][2]
        if master.startswith("fake"):
            fill(x, y, x + size_x, y + size_y, (60, 60, 60))
            fill(x + 0.6, y + 0.6, x + size_x - 0.6, y + size_y - 0.6, tuple(0.55 * c + 0.45 * 255 for c in colour))
            continue
        fill(x, y, x + size_x, y + size_y, colour)
        if unit is not None:
            counts[unit] += 1

    # ECO CELLS
    # Each added cell is drawn at least 1.6 um wide in red with a black edge, over the faded
    # picture, so that a single gate shows at this scale.
    if args.eco_plan:
        added = set(re.findall(r"^  add \S+ (\S+) at", Path(args.eco_plan).read_text(), re.M))
        if not added:
            sys.exit(f"FAIL  {args.eco_plan} lists no added cell")
        image[:] = 0.35 * image + 0.65 * 255
        found = 0
        for name, master, x, y, orient in cells:
            if name.replace("\\", "") not in added:
                continue
            found += 1
            size_x, size_y = sizes[master]
            centre_x, centre_y = x + size_x / 2, y + size_y / 2
            half_x, half_y = max(size_x, 1.6) / 2, max(size_y, 1.6) / 2
            fill(centre_x - half_x - 0.3, centre_y - half_y - 0.3, centre_x + half_x + 0.3, centre_y + half_y + 0.3,
                 (0, 0, 0))
            fill(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y, (230, 0, 0))
        if found != len(added):
            sys.exit(f"FAIL  {len(added) - found} of the plan's {len(added)} added cells are not in the layout")
        print(f"ECO cells drawn: {found}")

    # SPARE GROUPS
    # Each group is drawn as a 4 um square at the centre of its cells, red in the switched
    # region and green in the strip.
    if args.spares:
        groups = {}
        for name, master, x, y, orient in cells:
            match = SPARE.match(name.replace("\\", ""))
            if match:
                size_x, size_y = sizes[master]
                groups.setdefault(match.group(0), []).append((x + size_x / 2, y + size_y / 2))
        if not groups:
            sys.exit(f"FAIL  {args.def_file} holds no spare group")
        image[:] = 0.35 * image + 0.65 * 255
        for prefix, points in sorted(groups.items()):
            centre_x = sum(point[0] for point in points) / len(points)
            centre_y = sum(point[1] for point in points) / len(points)
            colour = (230, 0, 0) if prefix.startswith("u_core.") else (0, 160, 0)
            fill(centre_x - 2.3, centre_y - 2.3, centre_x + 2.3, centre_y + 2.3, (0, 0, 0))
            fill(centre_x - 2.0, centre_y - 2.0, centre_x + 2.0, centre_y + 2.0, colour)
        print(f"spare groups drawn: {len(groups)}")

    # METAL FIX
    # Each changed net is drawn as a star from its first pin in blue, and each used spare as a
    # 2 um blue square, over the spare groups.
    if args.fix:
        missing = [name for name, pins in fix_nets.items() if pins is None]
        if missing:
            sys.exit(f"FAIL  changed nets missing from the layout: {missing[:5]}")
        centres = {}
        for name, master, x, y, orient in cells:
            size_x, size_y = sizes[master]
            centres[name.replace("\\", "")] = (x + size_x / 2, y + size_y / 2)

        def line(a, b):
            steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * SCALE * 2) + 1
            for step in range(steps + 1):
                px = a[0] + (b[0] - a[0]) * step / steps
                py = a[1] + (b[1] - a[1]) * step / steps
                fill(px - 0.15, py - 0.15, px + 0.15, py + 0.15, (0, 60, 230))

        used = set()
        for net, pins in sorted(fix_nets.items()):
            points = [centres[instance] for instance, _ in pins if instance in centres]
            for point in points[1:]:
                line(points[0], point)
            for instance, _ in pins:
                if SPARE.match(instance) and not re.search(r"_(low|high)$", net):
                    used.add(instance)
        for instance in sorted(used):
            centre_x, centre_y = centres[instance]
            fill(centre_x - 1.3, centre_y - 1.3, centre_x + 1.3, centre_y + 1.3, (0, 0, 0))
            fill(centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0, (0, 60, 230))
        print(f"changed nets drawn: {len(fix_nets)}, used spares: {len(used)}")

    # OUTLINES
    x0, y0, x1, y1 = strip
    for edge in ((x0, y1 - 0.25, x1, y1), (x0, y0, x0 + 0.25, y1), (x1 - 0.25, y0, x1, y1)):
        fill(*edge, (0, 0, 0))
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(Path(args.out), image)
    for (label, _, colour), count in zip(UNITS, counts):
        print(f"{label:38} rgb{colour}  {count} cells")
    print(f"{width} x {height} pixels, {len(cells)} cells and macros")


if __name__ == "__main__":
    main()
