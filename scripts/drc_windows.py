#!/usr/bin/env python3
import argparse
import glob
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
HALO_UM = 0.6
DIE_LAYER = (235, 0)
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}  # V1 to V8, placed by the router only
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unfinished(Exception):
    pass


# GRID

def die_box(layout, top):
    index = layout.find_layer(*DIE_LAYER)
    if index is None or top.shapes(index).is_empty():
        raise Unfinished(f"no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    return top.dbbox_per_layer(index)


def grid_of(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


def name(column, row):
    return f"c{column:02d}r{row:02d}"


# WINDOW OF ONE GDS

def window_of(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = die_box(layout, top)
    columns, rows, pitch_x, pitch_y = grid_of(die)

    vias = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            vias.extend(shape.dbbox() for shape in top.shapes(index).each())
    if not vias:
        raise Unfinished(f"{path}: no router vias to place the window by")

    # Routed shapes are taken when they reach within the halo of the window, while
    # standard cells come whole, so only the vias bound the window.
    slack = HALO_UM + 2 * layout.dbu
    candidates = []
    for column in range(columns):
        for row in range(rows):
            box = kdb.DBox(die.left + column * pitch_x - slack, die.bottom + row * pitch_y - slack,
                           die.left + (column + 1) * pitch_x + slack, die.bottom + (row + 1) * pitch_y + slack)
            if all(box.overlaps(via) or box.touches(via) for via in vias):
                candidates.append((column, row))
    if len(candidates) != 1:
        raise Unfinished(f"{path}: its vias fit {len(candidates)} windows of the grid")
    return candidates[0], (columns, rows, pitch_x, pitch_y)


# ONE RUN FOLDER

def read_run(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unfinished(f"{folder}: no report.json, so the run did not finish")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc or drc.get("status") not in ("pass", "fail"):
        raise Unfinished(f"{folder}: no finished drc result in report.json")
    deck = [item for item in drc.get("items", []) if item.get("name") == "deck"]
    if not deck or deck[0].get("status") != "pass" or not deck[0].get("text", "").startswith("ran "):
        raise Unfinished(f"{folder}: the deck item did not run to the end")
    sample = [SAMPLE_NOTE.search(note) for note in drc.get("notes", [])]
    sample = [found for found in sample if found]
    if not sample:
        raise Unfinished(f"{folder}: no note of the windows the deck ran on")
    drawn, total = int(sample[0].group(1)), int(sample[0].group(2))

    paths = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.name)[-1]))
    if len(paths) != drawn:
        raise Unfinished(f"{folder}: {len(paths)} window GDS files, the report says {drawn}")

    windows = []
    grid = None
    for path in paths:
        log = path.with_suffix(".log")
        if not path.with_suffix(".lyrdb").is_file() or "DECK FINISHED" not in (log.read_text() if log.is_file() else ""):
            raise Unfinished(f"{path}: the deck did not finish on this window")
        window, grid = window_of(path)
        windows.append(window)
    if len(set(windows)) != len(windows):
        raise Unfinished(f"{folder}: a window was drawn twice")
    if grid[0] * grid[1] != total:
        raise Unfinished(f"{folder}: grid of {grid[0]} x {grid[1]}, the report says {total} windows")

    judged = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
    figures = report.get("figures", {})
    return {
        "windows": sorted(windows),
        "grid": grid,
        "status": drc["status"],
        "seconds": drc.get("seconds"),
        "judged": judged,
        "violations": figures.get("drc_violations"),
        "stock": figures.get("drc_stock_markers"),
        "inputs": report.get("inputs", {}),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="*", help="run folders (default build/drc/seed_*)")
    args = parser.parse_args()
    folders = args.folders or sorted(glob.glob("build/drc/seed_*"), key=lambda path: int(re.findall(r"\d+", path)[-1]))
    if not folders:
        print("no run folders", file=sys.stderr)
        return 1

    covered = set()
    grid = None
    inputs = None
    try:
        for folder in folders:
            run = read_run(folder)
            if grid and run["grid"][:2] != grid[:2]:
                raise Unfinished(f"{folder}: another grid than the earlier runs")
            grid = run["grid"]

            # A window only counts for the layout that the deck read, so every run must share one.
            if inputs is not None and run["inputs"] != inputs:
                changed = sorted(path for path in set(inputs) | set(run["inputs"]) if inputs.get(path) != run["inputs"].get(path))
                raise Unfinished(f"{folder}: read other inputs than the earlier runs ({', '.join(changed)})")
            inputs = run["inputs"]
            new = set(run["windows"]) - covered
            covered |= set(run["windows"])
            print(f"{Path(folder).name}: {run['status']} {run['seconds']} s, {len(run['windows'])} windows, "
                  f"{len(new)} new, judged {run['violations']}, stock markers {run['stock']}")
            print("  " + " ".join(name(*window) for window in run["windows"]))
            for item in run["judged"]:
                print(f"  FAIL {item}")
    except Unfinished as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    columns, rows, pitch_x, pitch_y = grid
    every = {(column, row) for column in range(columns) for row in range(rows)}
    missing = sorted(every - covered)
    for path, digest in sorted(inputs.items()):
        print(f"input: {path} {digest[:12]}")
    print(f"grid: {columns} columns of {pitch_x:.4f} um, {rows} rows of {pitch_y:.4f} um")
    print(f"covered: {len(covered)} of {len(every)} windows")
    print("not covered: " + (" ".join(name(*window) for window in missing) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
