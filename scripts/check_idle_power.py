#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True, help="report.json of the workload's power check")
parser.add_argument("--idle", required=True, help="log of the idle power analysis")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in (args.full, args.idle):
    if not Path(path).is_file():
        sys.exit(f"FAIL  {path} is missing")

figures = json.loads(Path(args.full).read_text()).get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    sys.exit(f"FAIL  {args.full} gives no power_mw and macro_power_mw")
full_cell = figures["power_mw"] - figures["macro_power_mw"]

idle = re.search(r"^IDLE POWER cell_mw (\S+) macro_mw (\S+) total_mw (\S+)$", Path(args.idle).read_text(), re.M)
annotated = re.search(r"^unannotated\s+(\d+)$", Path(args.idle).read_text(), re.M)
if not idle or not annotated:
    sys.exit(f"FAIL  {args.idle} has no power or annotation lines")
if int(annotated.group(1)) != 0:
    sys.exit(f"FAIL  {annotated.group(1)} pins have no activity from the idle run")
idle_cell = float(idle.group(1))

share = 100.0 * idle_cell / full_cell
spares = re.search(r"^IDLE SPARES cells (\d+) uw (\S+)$", Path(args.idle).read_text(), re.M)
if not spares:
    sys.exit(f"FAIL  {args.idle} has no spare-cell line")
lines = [
    "run        total_mw  macro_mw  cell_mw",
    f"workload   {figures['power_mw']:8.3f}  {figures['macro_power_mw']:8.3f}  {full_cell:7.3f}",
    f"idle       {float(idle.group(3)):8.3f}  {float(idle.group(2)):8.3f}  {idle_cell:7.3f}",
    f"idle standard-cell power is {share:.1f}% of the workload's, limit {args.limit_pct:.0f}%",
    f"spare cells: {spares.group(1)}, {float(spares.group(2)):.3f} uW in their tied state, counted above",
]
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if share > args.limit_pct:
    print("FAIL  idle standard-cell power over the limit")
    sys.exit(1)
