#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    "u_core.u_parse.u_lane",
    "u_core.u_parse.u_window",
    "u_core.u_parse.u_select",
    "u_core.u_parse",
    "u_core.u_ingress",
    "u_core.u_reader",
    "u_core.u_traceback",
    "u_core.u_trace",
    "u_core.u_bist",
    "u_core.u_ctrl",
    "u_core",
    "u_regs",
    "u_power",
    "u_iso",
]

INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|supply0|supply1)\b")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path, errors="replace") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    if not areas:
        sys.exit("cell_report: no cell areas in the libraries")
    return areas


def read_instances(path):
    with open(path) as text:
        netlist = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    netlist = re.sub(r"//[^\n]*", " ", netlist)
    if "endmodule" not in netlist:
        sys.exit("cell_report: netlist has no endmodule")
    instances = []
    for statement in netlist.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or DECLARATION.match(statement):
            continue
        found = INSTANCE.match(statement)
        if not found:
            sys.exit(f"cell_report: cannot read statement: {statement[:120]}")
        instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    if not instances:
        sys.exit("cell_report: no instances in the netlist")
    return instances


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            if unit == "u_core.u_parse.u_lane":
                lane = re.match(r"u_core\.u_parse\.u_lane(\[\d+\]|_\d+|\d+)", name)
                return unit + (lane.group(1) if lane else "")
            return unit
    return "top"


def vt_of(cell):
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    if cell.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_areas(args.libs)
    instances = read_instances(args.netlist)

    counts = defaultdict(int)
    unit_area = defaultdict(float)
    vt_counts = defaultdict(int)
    vt_area = defaultdict(float)
    missing = set()
    physical = 0
    for cell, name in instances:
        if cell.startswith(("TAPCELL_", "FILLER")):
            physical += 1
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        unit = unit_of(name)
        counts[unit] += 1
        unit_area[unit] += areas[cell]
        vt_counts[vt_of(cell)] += 1
        vt_area[vt_of(cell)] += areas[cell]
    if missing:
        sys.exit(f"cell_report: cells without Liberty area: {', '.join(sorted(missing))}")

    cells = sum(count for vt, count in vt_counts.items() if vt != "macro")
    slvt_pct = 100.0 * vt_counts["SLVT"] / cells if cells else 0.0
    lines = [f"{'unit':28s} {'cells':>8s} {'area_um2':>12s}"]
    for unit in sorted(counts):
        lines.append(f"{unit:28s} {counts[unit]:8d} {unit_area[unit]:12.1f}")
    lines.append(f"{'total':28s} {sum(counts.values()):8d} {sum(unit_area.values()):12.1f}")
    lines.append("")
    for vt in ("RVT", "LVT", "SLVT", "macro"):
        lines.append(f"{vt:6s} {vt_counts[vt]:8d} {vt_area[vt]:12.1f}")
    lines.append(f"{'taps and fill':14s} {physical:8d}")
    lines.append(f"slvt_pct {slvt_pct:.1f} (limit {args.max_slvt_pct:g})")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as text:
        text.write(report)
    print(report, end="")
    if slvt_pct > args.max_slvt_pct:
        sys.exit(f"cell_report: SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()
