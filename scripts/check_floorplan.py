#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")
HALO_UM = 1.0
CHANNEL_UM = 14.0               # shortest row beside a macro that still gets its taps (1.0 to 1.4)
SYNCHRONIZER = re.compile(r"[./]stage[12]([^./]*)$")
SPARE = re.compile(r"^(u_core\.)?spare_g(\d+)_\w+$")
SPARE_GROUP = {"INVx2": 2, "BUFx4": 1, "NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1, "OR2x2": 1, "AO21x1": 1, "AO22x1": 1,
               "OA21x2": 1, "XOR2x2": 1, "SDFHx1": 2, "TIELOx1": 1, "TIEHIx1": 1}
SPARE_OUTPUTS = {"Y", "QN"}
SITE_DBU = 54
SPARE_PINS = {"INVx2": ("A", "Y"), "BUFx4": ("A", "Y"), "NAND2x1": ("A", "B", "Y"), "NOR2x1": ("A", "B", "Y"),
              "AND2x2": ("A", "B", "Y"), "OR2x2": ("A", "B", "Y"), "AO21x1": ("A1", "A2", "B", "Y"),
              "AO22x1": ("A1", "A2", "B1", "B2", "Y"), "OA21x2": ("A1", "A2", "B", "Y"), "XOR2x2": ("A", "B", "Y"),
              "SDFHx1": ("CLK", "D", "SE", "SI", "QN")}
TOKEN = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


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


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "regions": {}, "groups": {}, "blockages": [], "nets": {}}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, point)) for point in TOKEN.findall(line)]
                design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "BLOCKAGES", "NETS") and section is None:
                section = words[0]
                body = []
            elif section and words[0] == "END" and words[1] == section:
                parse_section(design, section, body)
                section = None
            elif section:
                body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    if not design["components"] or not design["rows"]:
        raise ValueError(f"{path}: no components or rows")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        points = [tuple(map(int, point)) for point in TOKEN.findall(statement)]
        if section == "COMPONENTS":
            status = next((word for word in ("PLACED", "FIXED", "FIRM", "COVER") if f"+ {word}" in statement), None)
            orientation = words[words.index(status) + 5] if status else None
            design["components"][name] = {"master": words[2], "status": status,
                                          "at": points[-1] if status else None, "orientation": orientation}
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            design["pins"][name] = {"layer": layer.group(1) if layer else None,
                                    "at": (int(placed.group(2)), int(placed.group(3))) if placed else None}
        elif section == "REGIONS":
            design["regions"][name] = {"box": points[0] + points[1], "type": re.search(r"TYPE (\S+)", statement)}
        elif section == "GROUPS":
            members = [word for word in words[2:] if word not in ("+", "REGION")]
            region = re.search(r"\+ REGION (\S+)", statement)
            design["groups"][name] = {"members": set(members[:-1] if region else members),
                                      "region": region.group(1) if region else None}
        elif section == "BLOCKAGES":
            design["blockages"].append(statement)
        elif section == "NETS" and "spare_g" in statement:
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "chain":
                current = chains.setdefault(int(words[1]), {"clock": words[2], "flops": []})
            elif len(words) == 3:
                current["flops"].append(words[2])
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_spares(failures, placed, group, strip, core, sizes, dbu, spare_names, stitched, planned, reach_um):
    components = placed["components"]
    groups = {}
    for name in spare_names:
        groups.setdefault(int(SPARE.match(name).group(2)), []).append(name)
    failures.check(bool(groups), f"{len(groups)} spare groups")
    rows_by_y = {}
    for x, y, length in placed["rows"]:
        rows_by_y.setdefault(y, []).append((x, x + length))
    centers = {"strip": [], "switched": []}
    counts = {"strip": [0, 0, 0], "switched": [0, 0, 0]}
    for number, names in sorted(groups.items()):
        switched = names[0].startswith("u_core.")
        region = "switched" if switched else "strip"
        masters = {}
        for name in names:
            master = components[name]["master"].removesuffix("_ASAP7_75t_R")
            masters[master] = masters.get(master, 0) + 1
        boxes = {name: box_of(components[name], sizes, dbu) for name in names}
        faults = [] if masters == SPARE_GROUP else [f"cells {sorted(masters.items())}"]
        for name, box in boxes.items():
            if name.startswith("u_core.") != switched:
                faults.append(f"{name} named in the other domain")
            inside = overlaps(box, strip)
            if inside == switched or (name in group["members"]) == switched:
                faults.append(f"{name} outside the {region} region or its group")
            on_row = any(low <= box[0] and box[2] <= high and (box[0] - low) % SITE_DBU == 0
                         for low, high in rows_by_y.get(box[1], []))
            if not on_row:
                faults.append(f"{name} off the rows")
            if components[name]["status"] != "FIXED":
                faults.append(f"{name} is {components[name]['status']}, not fixed")
        x = (min(box[0] for box in boxes.values()) + max(box[2] for box in boxes.values())) / 2
        y = (min(box[1] for box in boxes.values()) + max(box[3] for box in boxes.values())) / 2
        spread = max(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y) for box in boxes.values()) / dbu
        if spread > 3.0:
            faults.append(f"cells spread {spread:.1f} um from the centre")
        failures.check(not faults, f"group {number:02d} {region} at ({x / dbu:.1f}, {y / dbu:.1f}) um"
                                   + (f": {'; '.join(faults[:3])}" if faults else ""))
        centers[region].append((x, y))
        counts[region][0] += 1
        counts[region][1] += len(names)
        counts[region][2] += sum(1 for name in names if components[name]["master"].startswith("SDFH"))

    # TIES
    # A tie net joins pins of one group only, and every spare input hangs on a tie of its group.
    tied = set()
    strays = []
    for net, pins in placed["nets"].items():
        members = {(instance, pin) for instance, pin in pins if instance != "PIN"}
        numbers = {SPARE.match(instance).group(2) if SPARE.match(instance) else None for instance, _ in members}
        drivers = [instance for instance, pin in members if pin in ("L", "H")]
        if len(numbers) != 1 or None in numbers or len(drivers) != 1 \
                or not components[drivers[0]]["master"].startswith(("TIELO", "TIEHI")):
            strays.append(net)
        tied |= members
    failures.check(not strays, f"{len(placed['nets'])} spare nets, each tied within its own group"
                               + (f" ({len(strays)} not, such as {strays[:2]})" if strays else ""))
    open_inputs = []
    driven_outputs = []
    pins_by_master = {}
    for name in spare_names:
        master = components[name]["master"]
        if master.startswith(("TIELO", "TIEHI")):
            continue
        for pin in SPARE_PINS.get(master.removesuffix("_ASAP7_75t_R"), ()):
            if pin in SPARE_OUTPUTS:
                if (name, pin) in tied:
                    driven_outputs.append(f"{name}/{pin}")
            elif (name, pin) not in tied:
                open_inputs.append(f"{name}/{pin}")
    failures.check(not open_inputs and not driven_outputs,
                   f"every spare input tied, every output open ({len(open_inputs)} inputs open, {len(driven_outputs)} outputs used)")
    chained = sorted(spare_names & (set(stitched) | planned))
    failures.check(not chained, f"no spare flop in a scan chain ({len(chained)})")

    # REACH
    # Every placed standard cell, taps and end caps included, from the centre of the box around
    # the nearest group of its own domain.
    for region in ("switched", "strip"):
        worst = 0.0
        cells = 0
        for name, component in components.items():
            if component["master"] in MACROS or component["status"] is None or name in spare_names:
                continue
            box = box_of(component, sizes, dbu)
            if (name in group["members"]) != (region == "strip"):
                continue
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((abs(cx - x) + abs(cy - y) for x, y in centers[region]), default=float("inf"))
            worst = max(worst, nearest)
            cells += 1
        groups_count, spares, flops = counts[region]
        failures.check(worst / dbu <= reach_um,
                       f"{region}: {groups_count} groups, {spares} spares, {flops} flops, worst reach "
                       f"{worst / dbu:.2f} um over {cells} cells (at most {reach_um:.0f})")



def pin_sides(pins, width):
    """Names along each side, in the order of their centres and then of their names."""
    sides = {}
    for name, layer, x1, y1, x2, y2 in pins:
        if x1 <= 0:
            side, along = "west", (y1 + y2) / 2
        elif x2 >= width:
            side, along = "east", (y1 + y2) / 2
        elif y1 <= 0:
            side, along = "south", (x1 + x2) / 2
        else:
            side, along = "north", (x1 + x2) / 2
        sides.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


def check_pin_order(failures, placed, die, dbu, path):
    """Each side holds the same pins as in the start-pin file, in the same order."""
    with open(path) as text:
        content = text.read()
    start_die = re.search(r"set start_die \{([\d.]+) ([\d.]+)\}", content)
    entries = re.findall(r"\{\{?([^\s{}]+)\}? (M\d) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", content)
    if start_die is None or not entries:
        failures.check(False, f"start pins read from {path}")
        return
    reference = pin_sides([(name, layer, *map(float, box)) for name, layer, *box in entries], float(start_die.group(1)))
    sides = {}
    for name, pin in placed["pins"].items():
        if pin["at"] is None:
            continue
        x, y = pin["at"]
        side = {x <= die[0] + dbu: "west", x >= die[2] - dbu: "east", y <= die[1] + dbu: "south",
                y >= die[3] - dbu: "north"}.get(True, "inside")
        sides.setdefault(side, []).append((y if side in ("west", "east") else x, name))
    actual = {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}
    for side in sorted(set(reference) | set(actual)):
        expected, found = reference.get(side, []), actual.get(side, [])
        first = next((i for i, (a, b) in enumerate(zip(expected, found)) if a != b), None)
        failures.check(expected == found, f"{side} edge: {len(found)} pins in the order of the start pins"
                       + ("" if expected == found else
                          f" ({len(expected)} expected; first difference at {first}: "
                          f"{found[first] if first is not None else '-'} for {expected[first] if first is not None else '-'})"))

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/floorplan/bop_engine.def")
    parser.add_argument("--placed", default="build/place/bop_engine.def")
    parser.add_argument("--scan-plan", default="build/floorplan/scan_plan.txt")
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    parser.add_argument("--place-script", default="flow/place.tcl")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--max-placed-utilization", type=float, default=65.0)
    parser.add_argument("--max-strip-pct", type=float, default=12.0)
    parser.add_argument("--bump-sources", default="build/floorplan/bump_sources.txt")
    parser.add_argument("--config", default="signoff/bop_engine.toml")
    parser.add_argument("--spares", action="store_true", help="the placed design holds spare-cell groups")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--channel-um", type=float, default=CHANNEL_UM,
                        help="free width in front of every macro's pin edge")
    parser.add_argument("--max-die-um2", type=float, help="the outline goal, where the outline is the design's own")
    parser.add_argument("--pin-order", help="a start-pin file whose order along each side the pins must keep")
    parser.add_argument("--same-as", help="a placed DEF whose die, core, strip and pins this layout must equal")
    parser.add_argument("--same-bumps", help="a bump source listing that this grid's must equal")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in MACROS]
    try:
        sizes = lef_sizes(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        with open(args.scan_plan) as plan_file:
            plan = [line.split() for line in plan_file if line.strip()]
        with open(args.place_script) as script:
            place_script = script.read()
        stitched_chains = read_chains(args.chains)
        with open(args.bump_sources) as sources_file:
            bump_sources = {(words[0], round(float(words[1]), 3), round(float(words[2]), 3))
                            for words in (line.split() for line in sources_file if line.strip())}
        with open(args.config, "rb") as config_file:
            power = tomllib.load(config_file)["power"]
        reference = read_def(args.same_as) if args.same_as else None
        if args.same_bumps:
            with open(args.same_bumps) as sources_file:
                reference_bumps = {(words[0], round(float(words[1]), 3), round(float(words[2]), 3))
                                   for words in (line.split() for line in sources_file if line.strip())}
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    failures = Failures()
    dbu = placed["dbu"]
    unknown = sorted({component["master"] for component in placed["components"].values()} - set(sizes))
    if unknown:
        print(f"FAIL  masters without a LEF size: {unknown[:5]}")
        return 1

    # CORE AND UTILIZATION
    def core_of(design):
        rows = design["rows"]
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] for row in rows),
                max(row[1] for row in rows) + round(0.27 * design["dbu"]))

    def utilization(design, core):
        area = 0.0
        for component in design["components"].values():
            width, height = sizes[component["master"]]
            area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / design["dbu"] ** 2
        return 100.0 * area / core_area

    core = core_of(placed)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    failures.check(core == core_of(floorplan), "placed core equals the floorplan's core")
    failures.check(abs(width / height - 1.4) < 0.02, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (1.4)")
    floorplan_utilization = utilization(floorplan, core_of(floorplan))
    failures.check(abs(floorplan_utilization - args.utilization) < 1.0,
                   f"floorplan utilization {floorplan_utilization:.1f}% ({args.utilization:.0f}%)")
    placed_utilization = utilization(placed, core)
    failures.check(placed_utilization <= args.max_placed_utilization,
                   f"placed utilization {placed_utilization:.1f}% (at most {args.max_placed_utilization:.0f}%)")
    unplaced = [name for name, component in placed["components"].items() if component["status"] is None]
    failures.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # ALWAYS-ON STRIP
    region = placed["regions"].get("PD_AO")
    group = placed["groups"].get("PD_AO")
    if region is None or group is None:
        failures.check(False, "region and group PD_AO present")
        return 1
    strip = region["box"]
    strip_pct = 100.0 * (strip[2] - strip[0]) * (strip[3] - strip[1]) / ((core[2] - core[0]) * (core[3] - core[1]))
    failures.check(strip_pct <= args.max_strip_pct, f"always-on strip {strip_pct:.1f}% of the core (at most {args.max_strip_pct:.0f}%)")
    failures.check(strip[0] == core[0] and strip[2] == core[2] and strip[1] == core[1],
                   "strip spans the south edge of the core")
    failures.check(region["type"] is not None and region["type"].group(1) == "FENCE", "strip is an exclusive region")
    # Cells that the placer adds carry no module name, so the rule is held on the netlist's own cells.
    outside_core = [name for name, component in floorplan["components"].items()
                    if not re.match(r"u_core[/.]", name) and component["master"] not in MACROS
                    and component["status"] is None and name in placed["components"]
                    and name not in group["members"]]
    failures.check(not outside_core, f"every cell outside u_core is in PD_AO ({len(outside_core)} not, such as {outside_core[:3]})")
    core_members = [name for name in group["members"] if re.match(r"u_core[/.]", name)]
    failures.check(not core_members, f"no cell of u_core is in PD_AO ({len(core_members)})")
    strays = []
    for name, component in placed["components"].items():
        if component["status"] is None:
            continue
        inside = overlaps(box_of(component, sizes, dbu), strip)
        if inside != (name in group["members"]):
            strays.append(name)
    failures.check(not strays, f"the strip holds exactly the PD_AO cells ({len(strays)} astray, such as {strays[:3]})")

    # MACROS AND KEEP-OUTS
    macros = {name: component for name, component in placed["components"].items() if component["master"] in MACROS}
    windows = sum(1 for component in macros.values() if component["master"] == "fakeregfile_64x64")
    failures.check(3 <= windows <= 5 and len(macros) == 7 + windows, f"{len(macros)} macros, {windows} of them window macros")
    boxes = {name: box_of(component, sizes, dbu) for name, component in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        facing = {"N": "west", "FN": "east"}.get(component["orientation"])
        failures.check(component["status"] in ("FIXED", "FIRM") and facing is not None,
                       f"{name} {component['master']} {component['orientation']} fixed, pins on a long edge")
        failures.check(core[0] <= box[0] and box[2] <= core[2] and strip[3] <= box[1] and box[3] <= core[3],
                       f"{name} inside the switched region")
        if facing is None:
            continue
        if component["master"] == "fakeram7_256x32":
            failures.check(facing == "west", f"{name} faces west")
        front = (box[0] - round(args.channel_um * dbu), box[1], box[0], box[3]) if facing == "west" \
            else (box[2], box[1], box[2] + round(args.channel_um * dbu), box[3])
        blocked = [other for other in boxes if other != name and overlaps(front, boxes[other])]
        failures.check(not blocked, f"{name} pin edge faces {args.channel_um:g} um free of other macros"
                                    + (f" (not {blocked[0]})" if blocked else ""))
        for other in boxes:
            if other < name and overlaps(box, boxes[other]):
                failures.check(False, f"{name} overlaps {other}")
    halo = round(HALO_UM * dbu) - 1
    crowded = []
    for name, component in placed["components"].items():
        if component["master"] in MACROS or component["status"] is None:
            continue
        cell = box_of(component, sizes, dbu)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                crowded.append(name)
                break
    failures.check(not crowded, f"no cell within {HALO_UM} um of a macro ({len(crowded)}, such as {crowded[:3]})")
    # The channel blockages guide global placement only and are gone from the placed design.
    channels = [statement for statement in floorplan["blockages"] if "PARTIAL" in statement]
    failures.check(len(channels) >= 4, f"{len(channels)} half-density blockages over the channels in the floorplan")

    # PINS
    die = placed["die"]
    band_top = min((boxes[name][1] for name, component in macros.items() if component["master"] == "fakeram_256x128"),
                   default=core[3])
    for name, pin in sorted(placed["pins"].items()):
        if pin["at"] is None:
            failures.check(False, f"pin {name} placed")
            continue
        x, y = pin["at"]
        port = name.split("[")[0]
        if port == "cand_ready":
            side, low, high = "west", die[1], strip[3]
        elif port.startswith("cand_"):
            side, low, high = "west", strip[3], band_top
        elif port.startswith("seq_"):
            side, low, high = "east", die[1], strip[3]
        else:
            side, low, high = "south", die[0], die[2]
        actual = {x <= die[0] + dbu: "west", x >= die[2] - dbu: "east", y <= die[1] + dbu: "south",
                  y >= die[3] - dbu: "north"}.get(True)
        along = y if side in ("west", "east") else x
        if actual != side or not low <= along <= high:
            failures.check(False, f"pin {name} on the {side} edge between {low / dbu:.1f} and {high / dbu:.1f} um "
                                  f"(at {x / dbu:.2f}, {y / dbu:.2f})")
        if pin["layer"] not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            failures.check(False, f"pin {name} on {pin['layer']}, above M7")
    failures.check(len(placed["pins"]) > 300, f"{len(placed['pins'])} pins on their sides and layers")
    if args.max_die_um2 is not None:
        die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
        failures.check(die_area <= args.max_die_um2,
                       f"die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, {die_area:.1f} um2 "
                       f"(at most {args.max_die_um2:.0f})")
    if args.pin_order:
        check_pin_order(failures, placed, die, dbu, args.pin_order)

    # SAME OUTLINE AS ANOTHER RELEASE
    # A drop-in grade keeps the die, core rows, strip, pins and bumps of the release it replaces.
    if reference:
        failures.check(placed["die"] == reference["die"], f"die equal to {args.same_as}")
        failures.check(core == core_of(reference), f"core rows equal to {args.same_as}")
        failures.check(placed["regions"].get("PD_AO", {}).get("box") == reference["regions"].get("PD_AO", {}).get("box"),
                       f"always-on strip equal to {args.same_as}")
        moved = sorted(name for name in set(placed["pins"]) | set(reference["pins"])
                       if placed["pins"].get(name) != reference["pins"].get(name))
        failures.check(not moved, f"{len(placed['pins'])} pins on the layers and places of {args.same_as}"
                       + (f" ({len(moved)} differ, such as {moved[:3]})" if moved else ""))
    if args.same_bumps:
        failures.check(bump_sources == reference_bumps and bool(bump_sources),
                       f"{len(bump_sources)} bump feed points equal to {args.same_bumps}"
                       + ("" if bump_sources == reference_bumps else
                          f" ({len(bump_sources - reference_bumps)} new, {len(reference_bumps - bump_sources)} gone)"))

    # SCAN
    plain = [name for name, component in placed["components"].items()
             if component["master"].startswith(("DFF", "DHL", "DLL")) and not SYNCHRONIZER.search(name)]
    spare_names = {name for name in placed["components"] if SPARE.match(name)}
    failures.check(not plain, f"every functional flop swapped for its scan twin ({len(plain)} not, such as {plain[:3]})")
    scan = {name for name, component in placed["components"].items()
            if component["master"].startswith("SDF") and name not in spare_names}
    planned = {words[0] for words in plan}
    failures.check(scan and scan == planned, f"{len(scan)} scan flops, {len(planned)} in the chain plan")
    chains = {}
    for words in plan:
        if len(words) != 4:
            failures.check(False, f"chain plan line {' '.join(words)}")
            continue
        chains[words[3]] = chains.get(words[3], 0) + 1
        domain_ok = (words[1] == "switched") == bool(re.match(r"u_core[/.]", words[0]))
        if words[3] not in ("0-7", "8", "9") or not domain_ok:
            failures.check(False, f"{words[0]} planned for chain {words[3]} in the {words[1]} domain")
    failures.check(set(chains) <= {"0-7", "8", "9"} and "0-7" in chains,
                   "chain plan " + ", ".join(f"{chain}: {count}" for chain, count in sorted(chains.items())))

    # STITCHED CHAINS
    # Ten chains: 0 to 7 share the switched clk flops within one flop of each other, 8 holds
    # the always-on reg_clk flops and 9 the always-on clk flops, and every scan flop is in one.
    domains = {words[0].replace("\\", ""): words[3] for words in plan if len(words) == 4}
    failures.check(sorted(stitched_chains) == list(range(10)), f"{len(stitched_chains)} scan chains")
    stitched = [name for chain in stitched_chains.values() for name in chain["flops"]]
    failures.check(len(stitched) == len(set(stitched)) and set(stitched) == set(domains),
                   f"{len(set(stitched))} flops stitched once each, {len(planned)} scan flops")
    switched = [len(stitched_chains[chain]["flops"]) for chain in range(8) if chain in stitched_chains]
    failures.check(len(switched) == 8 and max(switched) - min(switched) <= 1, f"chains 0 to 7 lengths {switched}")
    for chain, expected, clock in [(chain, "0-7", "clk") for chain in range(8)] + [(8, "8", "reg_clk"), (9, "9", "clk")]:
        if chain not in stitched_chains:
            continue
        strays = [name for name in stitched_chains[chain]["flops"] if domains.get(name) != expected or SYNCHRONIZER.search(name)]
        failures.check(not strays and stitched_chains[chain]["clock"] == clock,
                       f"chain {chain} on {stitched_chains[chain]['clock']}, {len(stitched_chains[chain]['flops'])} flops of its own domain"
                       + (f" ({len(strays)} not, such as {strays[:2]})" if strays else ""))

    # SPARE CELLS
    # Each group sits on three rows of its own region, carries its domain in its name, feeds
    # every input from its own ties and leaves its outputs open. No spare is in a chain.
    if args.spares or spare_names:
        check_spares(failures, placed, group, strip, core, sizes, dbu, spare_names, stitched, planned, args.reach_um)

    # BUMP SOURCES
    configured = set()
    for net, points in power.get("sources", {}).items():
        for layer, x, y in points:
            configured.add((net, round(float(x), 3), round(float(y), 3)) if layer == "M9" else (net, layer, x, y))
    missing = sorted(bump_sources - configured)
    extra = sorted(configured - bump_sources)
    failures.check(bump_sources and not missing and not extra,
                   f"{len(configured)} drop-analysis sources on the bumps' M9 straps"
                   + (f" ({len(missing)} missing, such as {missing[:2]}; {len(extra)} off the grid, such as {extra[:2]})"
                      if missing or extra else ""))

    # ROUTING LAYERS
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", place_script)
    failures.check(layers is not None and int(layers.group(2)[1:]) <= 7,
                   f"signal routing {layers.group(1) + '-' + layers.group(2) if layers else 'not set'} within M1 to M7")

    print(f"{len(failures.items)} failures")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
