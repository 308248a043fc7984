#!/usr/bin/env python3
"""List setup endpoints under a slack bound by unit and path class, from a sign-off timing report."""
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--sta", required=True, help="sta.tsv of one mode and corner")
parser.add_argument("--below-ns", type=float, default=0.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"/(Q|QN|D|SI|SE|ENA|CLK)$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:2]))
    return parts[0] if len(parts) > 1 else "ports"


classes = defaultdict(list)
units = defaultdict(list)
total = 0
with open(args.sta) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 7:
            raise SystemExit(f"{args.sta}: cannot read line {line.strip()}")
        slack = float(fields[4])
        total += 1
        if slack >= args.below_ns:
            continue
        endpoint, startpoint = fields[5], fields[6]
        classes[(group(startpoint), group(endpoint))].append(slack)
        units[unit(endpoint)].append(slack)

if total == 0:
    raise SystemExit(f"{args.sta}: no setup slack lines")

rows = sorted(classes.items(), key=lambda item: min(item[1]))
with open(args.out, "w") as stream:
    count = sum(len(values) for values in classes.values())
    stream.write(f"{count} of {total} setup endpoints below {args.below_ns * 1000:.0f} ps\n\n")
    stream.write(f"{'unit':40s} {'endpoints':>9s} {'worst ps':>9s}\n")
    for name, values in sorted(units.items(), key=lambda item: min(item[1])):
        stream.write(f"{name:40s} {len(values):9d} {min(values) * 1000:9.1f}\n")
    stream.write(f"\n{'endpoints':>9s} {'worst ps':>9s}  startpoint -> endpoint\n")
    for (start, end), values in rows:
        stream.write(f"{len(values):9d} {min(values) * 1000:9.1f}  {start} -> {end}\n")
print(open(args.out).read())
