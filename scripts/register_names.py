#!/usr/bin/env python3
"""Give the used spare flops of a fix their RTL register names, in a copy of the netlist for the
equivalence check, which pairs registers by name."""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--plan", required=True, help="the fix's plan, with a 'register X on SPARE' line for each flop")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
pairs = re.findall(r"^  register (\S+) on (\S+), clock leaf", Path(args.plan).read_text(), re.M)
if not pairs:
    raise SystemExit(f"{args.plan} names no register")
for register, spare in pairs:
    pattern = re.compile(r"(\n\s*SDFH\w+\s+)\\?" + re.escape(spare) + r"\s")
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} ", text)
    if count != 1:
        raise SystemExit(f"{spare} found {count} times in {args.netlist}")
    print(f"{spare} named {register}")
Path(args.out).write_text(text)
