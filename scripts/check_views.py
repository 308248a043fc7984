#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "bop_engine"
TIMING_SCRIPT = Path(__file__).with_name("view_timing.tcl")
SESSION_TIMEOUT_S = 900
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# NETLIST AND TOP

def netlist_ports(path):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{TOP}\s*\(.*?\);", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {TOP} header")
    declarations = []
    for line in text[match.end():].splitlines():
        found = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;\s*", line)
        if found:
            declarations.append(found.groups())
        elif line.strip():
            break
    if not declarations:
        raise Unreadable(f"{path}: no port declarations")
    bits = {}
    for direction, high, low, name in declarations:
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return declarations, bits


def write_top(declarations, path):
    names = [name for _, _, _, name in declarations]
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# LIBERTY

def groups(text, start):
    """Yield (head, body) of each group directly inside the braces that open at start."""
    depth = 0
    position = start
    head_start = start + 1
    while position < len(text):
        char = text[position]
        if char == "{":
            depth += 1
            if depth == 2:
                head = text[head_start:position].strip().split(";")[-1].strip()
                body_start = position + 1
        elif char == "}":
            depth -= 1
            if depth == 1:
                yield head, text[body_start:position]
                head_start = position + 1
            elif depth == 0:
                return
        elif char == ";" and depth == 1:
            head_start = position + 1
        position += 1
    raise Unreadable("unbalanced braces")


def liberty_arcs(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cell = re.search(rf"\bcell\s*\(\s*\"?{TOP}\"?\s*\)\s*\{{", text)
    if not cell:
        raise Unreadable(f"{path}: no cell {TOP}")
    arcs = {}
    for head, body in groups(text, cell.end() - 1):
        if head.startswith("bundle"):
            raise Unreadable(f"{path}: {head} groups are not read")
        if head.startswith("bus"):
            bits = []
            shared = []
            for inner_head, inner_body in groups("{" + body + "}", 0):
                if inner_head.startswith("pin"):
                    bits.append(pin_arcs(inner_head, inner_body, arcs))
                elif inner_head.startswith("timing"):
                    shared.append(timing_arc(inner_body))
            for bit in bits:
                arcs[bit].extend(shared)
        elif head.startswith("pin"):
            pin_arcs(head, body, arcs)
    if not arcs:
        raise Unreadable(f"{path}: no pins")
    return arcs


def timing_arc(body):
    kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
    related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", body)
    return (related.group(1) if related else "", kind.group(1) if kind else "combinational")


def pin_arcs(head, body, arcs):
    name = re.fullmatch(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", head)
    if not name:
        raise Unreadable(f"unread pin group {head}")
    found = arcs.setdefault(name.group(1), [])
    for inner_head, inner_body in groups("{" + body + "}", 0):
        if inner_head.startswith("timing"):
            found.append(timing_arc(inner_body))
    return name.group(1)


# SESSIONS

def run_session(command, environment, log):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command + [str(TIMING_SCRIPT)], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{log}: timed out after {SESSION_TIMEOUT_S} s")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Unreadable(f"{log}: exit {result.returncode}\n" + "\n".join(tail))
    return time.time() - started


def read_session(path, header):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != header or lines[-1] != "done":
        raise Unreadable(f"{path}: not a whole report of '{header}'")
    session = {"ports": {}, "references": {}, "unannotated": None}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "port" and len(words) in (5, 6) and words[-1] == "none":
            session["ports"][(words[1], words[3], words[4] if len(words) == 6 else "check")] = None
        elif words[0] == "port" and len(words) == 8:
            session["ports"][(words[1], words[3], words[4])] = {
                "direction": words[2], "slack": float(words[5]), "from": words[6], "to": words[7]}
        elif words[0] == "reference" and len(words) == 5:
            session["references"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "reference" and len(words) == 3 and words[2] == "none":
            session["references"][words[1]] = None
        elif words[0] == "unannotated_drivers" and len(words) == 2:
            session["unannotated"] = int(words[1])
        elif words[0] != "unannotated":
            raise Unreadable(f"{path}: unread line: {line}")
    if not session["ports"]:
        raise Unreadable(f"{path}: no port lines")
    return session


def port_delays(path):
    """{(port, command, clock, min or max): (value, reference pin)} from a written SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    delays = {}
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        command = line.split()[0]
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        plain = re.sub(r"\[[^\]]*\]", " ", line).split()
        flags = {word for word in plain[2:] if word.startswith("-")}
        if not clock or not ports or flags - {"-clock", "-reference_pin", "-min", "-max", "-add_delay"}:
            raise Unreadable(f"{path}: unread delay: {line}")
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        for port in ports.group(1).split():
            for side in sides:
                delays[(port, command, clock.group(1), side)] = (float(plain[1]), reference.group(1) if reference else None)
    return delays


def top_budgets(flat_delays, references, path):
    """Port delays for the top that count from the clock port, moved by the reference arrivals."""
    expected = {}
    lines = []
    for (port, command, clock, side), (value, reference) in sorted(flat_delays.items()):
        if reference is None:
            expected[(port, command, clock, side)] = value
            continue
        known = references.get(clock)
        if not known or known[0] != reference:
            raise Unreadable(f"{port}: reference pin {reference} is not the one reported for {clock}")
        _, early, late = known
        if command == "set_input_delay":
            moved = value + (late if side == "max" else early)
        else:
            moved = value - (early if side == "max" else late)
        expected[(port, command, clock, side)] = moved
        lines.append(f"{command} -clock {clock} -{side} {moved:.3f} [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")
    return expected


# LEF AND DEF

def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, scale, macro=None):
    """Size, origin, pins and obstructions of one macro, in database units of the DEF."""
    unit = lambda value: int(round(float(value) * scale))
    found = None
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and found is None and (macro is None or words[1] == macro):
                found = {"name": words[1], "origin": (0, 0), "pins": {}, "obs": {}}
                continue
            if found is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == found["name"]:
                break
            if pin is None and section != "obs":
                if words[0] == "SIZE":
                    found["size"] = (unit(words[1]), unit(words[3]))
                elif words[0] == "ORIGIN":
                    found["origin"] = (unit(words[1]), unit(words[2]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                elif words[0] == "OBS":
                    section = "obs"
                continue
            if words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                found["pins"][pin["name"]] = pin
                pin = None
                continue
            if words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                if len(values) != 4:
                    raise Unreadable(f"{path}: unread rectangle: {line.strip()}")
                rect = tuple(unit(value) for value in values)
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if pin is not None:
                    pin["shapes"].add((layer, rect))
                else:
                    found["obs"].setdefault(layer, []).append(rect)
            elif words[0] in ("POLYGON", "PATH"):
                raise Unreadable(f"{path}: {words[0]} shapes are not read")
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
    if found is None or "size" not in found:
        raise Unreadable(f"{path}: no macro {macro or ''} with a SIZE")
    return found


def tech_layers(path, scale):
    """Default width and type of each layer, and the layers of each fixed via."""
    widths = {}
    types = {}
    vias = {}
    current = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and kind is None and len(words) == 2:
                current, kind = words[1], "layer"
            elif words[0] == "VIA" and kind is None:
                current, kind = words[1], "via"
                vias[current] = set()
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = kind = None
            elif kind == "layer" and words[0] == "WIDTH" and current not in widths:
                widths[current] = int(round(float(words[1]) * scale))
            elif kind == "layer" and words[0] == "TYPE":
                types[current] = words[1]
            elif kind == "via" and words[0] == "LAYER":
                vias[current].add(words[1])
    return widths, types, vias


def def_units(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("DIEAREA", "COMPONENTS", "PINS"):
                break
    raise Unreadable(f"{path}: no UNITS before the design")


def read_def(path, widths, tech_vias):
    design = {"pins": {}, "components": [], "shapes": {}, "vias": {}}
    section = None
    body = []

    def add_shape(layer, rect, use):
        design["shapes"].setdefault(layer, {}).setdefault(use, []).append(rect)

    def via_layers(name):
        if name in design["vias"]:
            return design["vias"][name]
        if name in tech_vias:
            return tech_vias[name]
        raise Unreadable(f"{path}: via {name} is defined nowhere")

    def wiring(line, use):
        words = line.split()
        layer = words[1]
        position = 2
        # Special wires are not extended past their end points, signal wires by half a width.
        if len(words) > 2 and words[2].isdigit():
            half = int(words[2]) // 2
            extension = 0
            position = 3
        else:
            half = extension = widths.get(layer, 0) // 2
        rest = re.sub(r"RECT\s*\([^)]*\)", " ", " ".join(words[position:]))
        rest = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+", " ", rest)
        rest = rest.replace("TAPER", " ")
        rest = re.sub(r"TAPERRULE \S+", " ", rest)
        points = []
        x = y = None
        for token in POINT.finditer(rest):
            x = x if token.group(1) == "*" else int(token.group(1))
            y = y if token.group(2) == "*" else int(token.group(2))
            points.append((x, y))
        tail = POINT.sub(" ", rest).replace(";", " ").split()
        if tail and tail[0] == "VIRTUAL":
            tail = tail[1:]
        if len(tail) > 1 or not points:
            raise Unreadable(f"{path}: unread wiring: {line.strip()[:120]}")
        for start, end in zip(points, points[1:]):
            across_x = half if start[0] == end[0] else extension
            across_y = half if start[1] == end[1] else extension
            add_shape(layer, (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                              max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y), use)
        if tail:
            for via_layer in via_layers(tail[0]):
                add_shape(via_layer, (points[-1][0], points[-1][1], points[-1][0], points[-1][1]), use)

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) != 2:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = box(points)
                elif words[0] in ("PINS", "COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section in ("PINS", "COMPONENTS", "VIAS"):
                    for statement in statements(body):
                        parse_def_statement(design, section, statement, path)
                section = None
                continue
            if section in ("PINS", "COMPONENTS", "VIAS"):
                body.append(line)
            elif re.match(r"\s*(\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+\S+", line) and not re.match(r"\s*\+ (FIXED|COVER) \(", line):
                wiring(re.sub(r"^\s*\+?\s*(ROUTED|FIXED|COVER)?\s*", "X ", line.replace("NEW ", "", 1)), "supply" if section == "SPECIALNETS" else "signal")
            elif section == "SPECIALNETS" and re.match(r"\s*\+ (RECT|POLYGON)", line):
                raise Unreadable(f"{path}: special {words[1]} shapes are not read")
            elif "+ ROUTED" in line:
                raise Unreadable(f"{path}: unread wiring: {line.strip()[:120]}")
    if "die" not in design:
        raise Unreadable(f"{path}: no DIEAREA")
    if not design["pins"]:
        raise Unreadable(f"{path}: no PINS")
    return design


def parse_def_statement(design, section, statement, path):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "VIAS":
        layers = set(re.findall(r"\+ RECT (\S+)", statement))
        listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if listed:
            layers |= set(listed.groups())
        if not layers:
            raise Unreadable(f"{path}: via {name} has no layers")
        design["vias"][name] = layers
    elif section == "COMPONENTS":
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            design["components"].append((name, words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = set()
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise Unreadable(f"{path}: pin {name} has shapes that are not read")
            if not layers:
                continue
            if not placed:
                raise Unreadable(f"{path}: pin {name} has shapes but no placement")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise Unreadable(f"{path}: pin {name} has orientation {orientation}")
            for layer, *values in layers:
                corners = [turn(int(values[0]), int(values[1])), turn(int(values[2]), int(values[3]))]
                left, bottom, right, top = box(corners)
                shapes.add((layer, (left + x, bottom + y, right + x, top + y)))
        design["pins"][name] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


# COVERAGE

def union_area(rects):
    """Area of a union of rectangles, by a sweep over x."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Cover:
    TILE = 10000                # database units, 10 um at 1000 a micron

    def __init__(self, rects):
        self.rects = rects
        self.tiles = {}
        for index, rect in enumerate(rects):
            for column in range(rect[0] // self.TILE, rect[2] // self.TILE + 1):
                for row in range(rect[1] // self.TILE, rect[3] // self.TILE + 1):
                    self.tiles.setdefault((column, row), []).append(index)

    def covers(self, shape):
        near = set()
        for column in range(shape[0] // self.TILE, shape[2] // self.TILE + 1):
            for row in range(shape[1] // self.TILE, shape[3] // self.TILE + 1):
                near.update(self.tiles.get((column, row), ()))
        candidates = [self.rects[index] for index in near]
        for rect in candidates:
            if rect[0] <= shape[0] and rect[1] <= shape[1] and rect[2] >= shape[2] and rect[3] >= shape[3]:
                return True
        if shape[0] == shape[2] or shape[1] == shape[3]:
            return False
        clipped = [(max(rect[0], shape[0]), max(rect[1], shape[1]), min(rect[2], shape[2]), min(rect[3], shape[3]))
                   for rect in candidates]
        clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
        return union_area(clipped) == (shape[2] - shape[0]) * (shape[3] - shape[1])


# CHECKS

def check_layout(args, report, failures):
    dbu = def_units(args.layout / f"{TOP}.def")
    widths, types, tech_vias = tech_layers(args.tech_lef, dbu)
    design = read_def(args.layout / f"{TOP}.def", widths, tech_vias)
    abstract = read_lef(args.views / f"{TOP}.lef", dbu, TOP)
    um = lambda value: f"{value / dbu:g}"

    report.append("")
    report.append("ABSTRACT AGAINST THE ROUTED DEF")
    left, bottom, right, top = design["die"]
    width, height = abstract["size"]
    outline_ok = (width, height) == (right - left, top - bottom) and abstract["origin"] == (-left, -bottom)
    report.append(f"outline  SIZE {um(width)} BY {um(height)} ORIGIN {um(abstract['origin'][0])} {um(abstract['origin'][1])}"
                  f"  DIEAREA ( {left} {bottom} ) ( {right} {top} )  {'ok' if outline_ok else 'FAIL'}")
    if not outline_ok:
        failures.append("outline: LEF SIZE or ORIGIN differs from the DEF's DIEAREA")
    # The LEF's pins count from the die's lower-left corner.
    shift = (-left, -bottom)

    for name in sorted(set(design["pins"]) | set(abstract["pins"])):
        placed = design["pins"].get(name)
        drawn = abstract["pins"].get(name)
        if placed is None or drawn is None:
            where = "abstract" if drawn is None else "DEF"
            report.append(f"pin  {name}  missing from the {where}  FAIL")
            failures.append(f"pin {name}: missing from the {where}")
            continue
        moved = {(layer, (a + shift[0], b + shift[1], c + shift[0], d + shift[1])) for layer, (a, b, c, d) in placed["shapes"]}
        problems = []
        if moved != drawn["shapes"]:
            problems.append(f"shapes differ: DEF {describe(moved - drawn['shapes'], um)} LEF {describe(drawn['shapes'] - moved, um)}")
        if (placed["direction"] or "").upper() != (drawn["direction"] or "").upper():
            problems.append(f"direction DEF {placed['direction']} LEF {drawn['direction']}")
        if placed["use"].upper() != drawn["use"].upper():
            problems.append(f"use DEF {placed['use']} LEF {drawn['use']}")
        if not moved:
            problems.append("no shapes")
        layers = ",".join(sorted({layer for layer, _ in drawn["shapes"]}))
        first = sorted(drawn["shapes"])[0][1] if drawn["shapes"] else None
        where = f"{layers} ({' '.join(um(value) for value in first)})" if first else layers
        shapes = f" {len(drawn['shapes'])} shapes" if len(drawn["shapes"]) > 1 else ""
        report.append(f"pin  {name}  {where}{shapes}  {'ok' if not problems else 'FAIL ' + '; '.join(problems)}")
        if problems:
            failures.append(f"pin {name}: " + "; ".join(problems))

    # Macros block the layers of their own views over their whole footprint.
    for name, master, x, y, orientation in design["components"]:
        if master not in args.macro_lef_paths:
            continue
        view = read_lef(args.macro_lef_paths[master], dbu, master)
        w, h = view["size"]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        layers = {layer for pin in view["pins"].values() for layer, _ in pin["shapes"]} | set(view["obs"])
        for layer in layers:
            design["shapes"].setdefault(layer, {}).setdefault("macros", []).append((x, y, x + w, y + h))

    die_area = (right - left) * (top - bottom)
    routed = sorted(design["shapes"], key=layer_order)
    for layer in sorted(set(routed) | set(abstract["obs"]), key=layer_order):
        uses = design["shapes"].get(layer, {})
        blocked = [(a + left, b + bottom, c + left, d + bottom) for a, b, c, d in abstract["obs"].get(layer, [])]
        pins = [(a + left, b + bottom, c + left, d + bottom) for pin in abstract["pins"].values()
                for shape_layer, (a, b, c, d) in pin["shapes"] if shape_layer == layer]
        share = 100.0 * union_area(blocked) / die_area if blocked else 0.0
        kinds = ", ".join(f"{kind} {len(shapes)}" for kind, shapes in sorted(uses.items())) + " shapes" if uses else "nothing routed"
        if not uses:
            report.append(f"layer  {layer:6}  {kinds}; obstruction {share:.1f}% of the die  ok")
            continue
        if types.get(layer) != "ROUTING":
            report.append(f"layer  {layer:6}  {kinds}; {types.get(layer, 'unknown').lower()} layer, "
                          f"obstruction {share:.1f}% of the die  not judged")
            continue
        if not blocked:
            report.append(f"layer  {layer:6}  {kinds}; no obstruction  FAIL")
            failures.append(f"layer {layer}: used by the layout, no obstruction in the abstract")
            continue
        cover = Cover(blocked + pins)
        open_shapes = [shape for shapes in uses.values() for shape in shapes if not cover.covers(shape)]
        open_um2 = (die_area * (100.0 - share) / 100.0) / (dbu * dbu)
        verdict = "ok" if not open_shapes else f"FAIL {len(open_shapes)} shapes outside, first at ({um(open_shapes[0][0])} {um(open_shapes[0][1])})"
        report.append(f"layer  {layer:6}  {kinds}; obstruction {share:.1f}% of the die, {open_um2:.1f} um2 open  {verdict}")
        if open_shapes:
            failures.append(f"layer {layer}: {len(open_shapes)} routed or macro shapes outside the obstruction")
    return design


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    if not match:
        return (2, 0, name)
    return (0 if match.group(1) == "M" else 1, int(match.group(2)), name)


def describe(shapes, um):
    if not shapes:
        return "-"
    return ", ".join(f"{layer} ({' '.join(um(value) for value in rect)})" for layer, rect in sorted(shapes)[:2])


def check_timing(args, report, failures, bits, totals):
    command = shlex.split(args.pnr_command)
    declarations, _ = netlist_ports(args.layout / f"{TOP}.v")
    top = args.out / f"{TOP}_top.v"
    write_top(declarations, top)
    logs = args.out / "sessions"
    logs.mkdir(exist_ok=True)
    tolerance = args.tolerance_ps
    report.append("")
    report.append(f"PORT TIMING, worst slack per port bit in ps, without clock reconvergence credit; "
                  f"tolerance {tolerance:g} ps; diff is view less flat")
    report.append(f"{'mode':5} {'corner':6} {'port':16} {'dir':6} {'setup flat':>10} {'view':>8} {'diff':>7} "
                  f"{'hold flat':>10} {'view':>8} {'diff':>7}  result")
    for mode in args.modes:
        for corner in args.corners:
            liberty = args.views / (f"{TOP}_{corner}.lib" if mode == "func" else f"{TOP}_{mode}_{corner}.lib")
            arcs = liberty_arcs(liberty)
            for pin in sorted(set(arcs) - set(bits)):
                failures.append(f"{corner} Liberty: pin {pin} is no port of the netlist")
            environment = dict(os.environ, VIEW_CORNER=corner, VIEW_PLATFORM=str(args.platform),
                               SIGNOFF_MODE=mode, VIEW_SDC=str(args.sdc))
            stem = f"{mode}_{corner}"

            flat_report = logs / f"flat_{stem}.txt"
            written = logs / f"flat_{stem}.sdc"
            totals["seconds"] += run_session(command, dict(environment, VIEW_SIDE="flat", VIEW_LAYOUT=str(args.layout / f"{TOP}.odb"),
                                                 VIEW_SPEF=str(args.views / f"{TOP}_{corner}.spef"),
                                                 VIEW_REPORT=str(flat_report), VIEW_WRITTEN_SDC=str(written)),
                                   logs / f"flat_{stem}.log")
            flat = read_session(flat_report, f"side flat corner {corner} mode {mode}")
            if flat["unannotated"] is None:
                raise Unreadable(f"{flat_report}: no parasitic annotation count")
            if flat["unannotated"]:
                failures.append(f"{stem}: {flat['unannotated']} loaded drivers without parasitics in the SPEF")
            flat_delays = port_delays(written)
            budgets = logs / f"view_{stem}_budgets.tcl"
            expected = top_budgets(flat_delays, flat["references"], budgets)

            view_report = logs / f"view_{stem}.txt"
            view_written = logs / f"view_{stem}.sdc"
            totals["seconds"] += run_session(command, dict(environment, VIEW_SIDE="view", VIEW_LIBERTY=str(liberty),
                                                 VIEW_LEF=str(args.views / f"{TOP}.lef"), VIEW_TOP=str(top),
                                                 VIEW_BUDGETS=str(budgets), VIEW_REPORT=str(view_report),
                                                 VIEW_WRITTEN_SDC=str(view_written)),
                                   logs / f"view_{stem}.log")
            view = read_session(view_report, f"side view corner {corner} mode {mode}")
            applied = port_delays(view_written)
            for key, value in expected.items():
                if key not in applied or applied[key][1] is not None or abs(applied[key][0] - value) > 0.01:
                    raise Unreadable(f"{view_written}: {key} should be {value:.3f} at the top, is {applied.get(key)}")

            references = ", ".join(f"{clock} {pin} {early:.1f}/{late:.1f}" for clock, (pin, early, late) in
                                   sorted((clock, known) for clock, known in flat["references"].items() if known))
            report.append(f"# {mode} {corner}: budgets count from {references} ps (early/late)")
            for port in sorted(bits, key=port_order):
                line, problems, differences = compare_port(port, bits[port], flat, view, arcs, tolerance)
                if line is None:
                    continue
                totals["lines"] += 1
                for difference in differences:
                    if abs(difference) > abs(totals["largest"][0]):
                        totals["largest"] = (difference, f"{port} {mode} {corner}")
                verdict = "ok" if not problems else "FAIL " + "; ".join(problems)
                head, _, note = line.partition("  (")
                report.append(f"{mode:5} {corner:6} {head}  {verdict}" + (f"  ({note}" if note else ""))
                for problem in problems:
                    failures.append(f"{mode} {corner} {port}: {problem}")


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def compare_port(port, direction, flat, view, arcs, tolerance):
    if direction not in ("input", "output"):
        return None, [], []
    problems = [] if port in arcs else ["missing from the Liberty"]
    sides = (flat["ports"], view["ports"])
    known = {key for paths in sides for key in paths if key[0] == port}
    if not known:
        clocked = any(related == port for pin in arcs.values() for related, _ in pin)
        if not clocked:
            problems.append("clock port with no arc in the Liberty")
        return f"{port:16} {direction:6} clock port", problems, []
    differences = []
    cells = []
    notes = []
    timed = False
    for check in ("setup", "hold"):
        kind = "unbound" if check == "setup" and (port, check, "unbound") in known else "check"
        key = (port, check, kind)
        if (port, check, "bound") in known:
            bounds = [paths.get((port, check, "bound")) for paths in sides]
            shown = [f"{path['slack']:.1f}" if path else "none" for path in bounds]
            notes.append(f"{check} bound flat {shown[0]} view {shown[1]} not judged")
            if kind == "check" and key not in known:
                cells.append(f"{'-':>10} {'-':>8} {'':>7}")
                continue
        mine, theirs = [paths.get(key, "absent") for paths in sides]
        if "absent" in (mine, theirs):
            problems.append(f"{check} reported on the {'flat' if theirs == 'absent' else 'view'} side only")
            cells.append(f"{'?':>10} {'?':>8} {'':>7}")
            continue
        shown = [f"{path['slack']:.1f}" if path else "none" for path in (mine, theirs)]
        timed = timed or mine is not None
        if mine is None or theirs is None:
            cells.append(f"{shown[0]:>10} {shown[1]:>8} {'':>7}")
            if mine is not None or theirs is not None:
                problems.append(f"{check} has no path on the {'view' if theirs is None else 'flat'} side")
            continue
        difference = theirs["slack"] - mine["slack"]
        differences.append(difference)
        cells.append(f"{shown[0]:>10} {shown[1]:>8} {difference:+7.1f}")
        if kind == "unbound":
            notes.append("setup timed without its bound on both sides")
        if abs(difference) > tolerance:
            problems.append(f"{check} off by {difference:+.1f} ps")
    if port in arcs and not arcs[port] and timed:
        problems.append("no arc in the Liberty")
    if not timed and not notes:
        notes.append("not timed in this mode on either side")
    note = f"  ({'; '.join(notes)})" if notes else ""
    return f"{port:16} {direction:6} {cells[0]} {cells[1]}{note}", problems, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True, help=f"folder with {TOP}.odb, .def and .v")
    parser.add_argument("--views", type=Path, required=True, help=f"folder with {TOP}.lef and each corner's .lib and .spef")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--pnr-command", required=True, help="place-and-route command line that runs a Tcl script")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    args.out = args.out.resolve()
    args.tech_lef = args.platform / "lef" / "asap7_tech_1x_201209.lef"
    args.macro_lef_paths = {name: args.platform / "lef" / f"{name}.lef"
                            for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")}

    drivers = "driving cells included" if args.sdc.is_file() and "set_driving_cell" in args.sdc.read_text() else "no driving cells"
    report = [f"views {args.views} against the routed layout {args.layout}",
              f"constraints {args.sdc} on both sides, {drivers}"]
    failures = []
    totals = {"lines": 0, "largest": (0.0, None), "seconds": 0.0}
    started = time.time()
    try:
        for path in [args.layout / f"{TOP}.{suffix}" for suffix in ("odb", "def", "v")] + [args.views / f"{TOP}.lef", args.sdc]:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
        _, bits = netlist_ports(args.layout / f"{TOP}.v")
        check_layout(args, report, failures)
        check_timing(args, report, failures, bits, totals)
    except (Unreadable, OSError, ValueError) as error:
        report.append(f"ERROR {error}")
        failures.append(f"could not finish: {error}")

    difference, where = totals["largest"]
    worst = f"largest difference {difference:+.1f} ps ({where})" if where else "no difference measured"
    summary = (f"{'FAIL' if failures else 'PASS'} views: {totals['lines']} port lines over {' '.join(args.modes)} "
               f"{' '.join(args.corners)}, {worst}, tolerance {args.tolerance_ps:g} ps, {len(failures)} failures, "
               f"{time.time() - started:.0f} s ({totals['seconds']:.0f} s in timing sessions)")
    report.append("")
    report.extend(f"FAIL  {failure}" for failure in failures)
    report.append(summary)
    (args.out / "views.txt").write_text("\n".join(report) + "\n")
    for line in report[:-1]:
        if line.startswith(("FAIL", "ERROR")) or " FAIL" in line:
            print(line)
    print(summary)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
