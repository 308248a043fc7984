#!/usr/bin/env python3

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--expect-point", action="append", default=[], help="regular expression of a point allowed to differ")
parser.add_argument("--expect-gate", action="append", default=[], help="regular expression of an unpaired clock gate")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    fail(f"no readable report: {error}")

verdict = report.get("verdict")
if verdict == "EQUIVALENT":
    fail("the two sources are equivalent, but the clock pins of the window macros must differ")
if verdict != "NOT-EQUIVALENT":
    fail(f"no verdict: {verdict}")

diagnosis = report.get("diagnosis")
if not isinstance(diagnosis, dict) or not diagnosis.get("failing"):
    fail("the report names no differing point")

problems = 0
points = sorted({entry["golden"] for entry in diagnosis["failing"]} | {entry["candidate"] for entry in diagnosis["failing"]})
for point in points:
    if not any(re.fullmatch(pattern, point) for pattern in args.expect_point):
        print(f"FAIL {point} differs and is not an expected point")
        problems += 1
gates = []
for entry in diagnosis.get("unmatched", []):
    name = entry.get("register", "")
    if not entry.get("cause", "").startswith("gate") or not any(re.fullmatch(p, name) for p in args.expect_gate):
        print(f"FAIL {entry.get('design')} {name} has no partner ({entry.get('cause')})")
        problems += 1
    gates.append(name)

for point in points:
    print(f"differs  {point}")
for gate in sorted(gates):
    print(f"unpaired {gate}")
if problems:
    fail(f"{problems} unexpected differences")
print(f"PASS {len(points)} differing points and {len(gates)} unpaired clock gates, all expected")
