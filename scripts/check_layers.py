#!/usr/bin/env python3
"""Compare the wiring of chosen metal and via layers between a base DEF and a fixed DEF."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VIA = re.compile(r"^VIA(\d)(\d)")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    if not start:
        sys.exit(f"FAIL  no {name} section")
    return text[start.end():text.index(f"END {name}", start.end())]


def wiring(body, metals, cuts):
    """Each net's wire and via pieces on the checked layers, as a multiset."""
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = entry.group(1).replace("\\", "")
        pieces = Counter()
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry.group(2))[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(([^)]*)\)", statement)
            if layer in metals and len(points) > 1:
                pieces[(layer, tuple(" ".join(p.split()) for p in points))] += 1
            for word in words:
                match = VIA.match(word)
                if match and {f"V{match.group(1)}", f"M{match.group(1)}", f"M{match.group(2)}"} & (cuts | metals):
                    below = f"V{match.group(1)}"
                    upper = f"M{match.group(2)}"
                    if below in cuts or upper in metals:
                        pieces[(word, tuple(" ".join(p.split()) for p in points[-1:]))] += 1
        nets[name] = pieces
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--fixed", required=True)
parser.add_argument("--metals", nargs="+", required=True)
parser.add_argument("--cuts", nargs="+", required=True)
parser.add_argument("--allow", nargs="*", default=[], help="nets whose wiring may change on these layers")
args = parser.parse_args()

base_text = Path(args.base).read_text()
fixed_text = Path(args.fixed).read_text()
metals, cuts = set(args.metals), set(args.cuts)
failed = 0

if section(base_text, "SPECIALNETS") != section(fixed_text, "SPECIALNETS"):
    print("FAIL  the special nets differ")
    failed += 1
base = wiring(section(base_text, "NETS"), metals, cuts)
fixed = wiring(section(fixed_text, "NETS"), metals, cuts)
allowed = []
for name in sorted(set(base) | set(fixed)):
    before, after = base.get(name, Counter()), fixed.get(name, Counter())
    if before == after:
        continue
    gone, new = sum((before - after).values()), sum((after - before).values())
    if name in args.allow:
        allowed.append(f"{name} ({gone} pieces gone, {new} new)")
        continue
    print(f"FAIL  {name}: {gone} pieces gone and {new} new on {' '.join(sorted(metals | cuts))}")
    failed += 1
pieces = sum(sum(counter.values()) for counter in base.values())
print(f"checked {len(base)} nets with {pieces} pieces on {' '.join(sorted(metals | cuts))}")
for line in allowed:
    print(f"allowed change: {line}")
if failed:
    sys.exit(f"FAIL  {failed} differences")
print("PASS  layers")
