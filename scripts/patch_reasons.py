#!/usr/bin/env python3
"""Print each hunk of a patch with its reason, and fail where a hunk or a reason has no partner."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--reasons", required=True, help="lines of FILE, hunk number in the file and reason, by tabs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

hunks = []
current = None
for line in open(args.patch):
    found = re.match(r"\+\+\+ b/(\S+)", line)
    if found:
        current = found.group(1)
        number = 0
        continue
    if line.startswith("@@"):
        if current is None:
            sys.exit(f"{args.patch}: hunk before any file header")
        number += 1
        hunks.append((current, number, line.split("@@")[1].strip()))

reasons = {}
for index, line in enumerate(open(args.reasons), 1):
    if not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3 or not fields[1].isdigit() or not fields[2].strip():
        sys.exit(f"{args.reasons}:{index}: expected FILE, hunk number and reason")
    key = (fields[0], int(fields[1]))
    if key in reasons:
        sys.exit(f"{args.reasons}:{index}: {fields[0]} hunk {fields[1]} given twice")
    reasons[key] = fields[2].strip()

missing = [f"{name} hunk {number}" for name, number, _ in hunks if (name, number) not in reasons]
extra = [f"{name} hunk {number}" for name, number in reasons if (name, number) not in {(h[0], h[1]) for h in hunks}]
if not hunks:
    sys.exit(f"{args.patch}: no hunks")
with open(args.out, "w") as stream:
    for name, number, lines in hunks:
        stream.write(f"{name} hunk {number} ({lines}): {reasons.get((name, number), 'NO REASON')}\n")
print(open(args.out).read(), end="")
if missing or extra:
    sys.exit("hunks without a reason: " + ", ".join(missing) + "; reasons without a hunk: " + ", ".join(extra))
print(f"{len(hunks)} hunks, each with its reason")
