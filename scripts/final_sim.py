#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sites", required=True, help="include generated from the netlist and the chains")
parser.add_argument("--bench", default="tests/final/final_tb.sv")
parser.add_argument("--out", required=True)
parser.add_argument("--seconds", type=int, default=1800)
parser.add_argument("--macros", nargs="+", default=[], help="macro instances that the BIST run must cover")
parser.add_argument("plusargs", nargs="*")
args = parser.parse_args()

if args.check == "bist" and not args.macros:
    sys.exit("FAIL  bist: no macro instances given to check")

command = os.environ.get("SIM_RUN", "")
models = os.environ.get("SIM_MODELS", "")
if not command or not models:
    sys.exit("FAIL  SIM_RUN and SIM_MODELS must name the simulator and its model list")
for path in (args.netlist, args.sites, args.bench, models):
    if not Path(path).is_file():
        sys.exit(f"FAIL  {path} is missing")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
run = shlex.split(command) + ["-f", models, args.netlist, args.bench, f"+incdir+{Path(args.sites).parent}",
                              "--top", "final_tb", f"+check={args.check}"] + [f"+{arg}" for arg in args.plusargs]
(out / "sim.cmd").write_text(shlex.join(run) + "\n")
log = out / "sim.log"
try:
    with open(log, "w") as handle:
        result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.seconds)
    code = result.returncode
except subprocess.TimeoutExpired:
    code = "time-out"

text = log.read_text(errors="replace")
report = [line for line in text.splitlines()
          if re.match(r"(FINAL|read |case |BIST_RESULT|rail o|isolation flop|clamp request|every chain|before reset|idle window)", line)]
print("\n".join(report[-60:]))
passed = code == 0 and f"FINAL PASS {args.check}" in text and "FINAL FAIL" not in text
faults = []

# MACRO COVERAGE
# Every expected macro must show each of its words written and read at its own pins.
if args.check == "bist":
    depths = {"fakeram_256x128": 256, "fakeram_256x64": 256, "fakeram7_256x32": 256, "fakeregfile_64x64": 64}
    lines = [line for line in text.splitlines() if line.startswith("BIST_MACRO")]
    print("\n".join(lines))
    seen = set()
    for line in lines:
        match = re.fullmatch(r"BIST_MACRO (\S+) (\S+) written (\d+) of (\d+) read (\d+) of (\d+)", line.strip())
        if not match:
            faults.append(f"unparsed line: {line}")
            continue
        name, master = match.group(1), match.group(2)
        written, written_depth, read, read_depth = (int(value) for value in match.group(3, 4, 5, 6))
        if name in seen:
            faults.append(f"{name} reported twice")
        seen.add(name)
        if name not in args.macros:
            faults.append(f"{name} is not an expected macro")
        depth = depths.get(master)
        if depth is None:
            faults.append(f"{name} has the unknown master {master}")
        elif written_depth != depth or read_depth != depth:
            faults.append(f"{name} reports a depth other than {depth}")
        elif written != depth or read != depth:
            faults.append(f"{name} written {written} and read {read} of {depth} words")
    for name in args.macros:
        if name not in seen:
            faults.append(f"no BIST_MACRO line for {name}")
    if len(lines) != len(args.macros):
        faults.append(f"{len(lines)} BIST_MACRO lines for {len(args.macros)} expected macros")
    for fault in faults:
        print(f"FAIL  bist: {fault}")
    if not faults:
        print(f"{len(lines)} macros written and read at every address")
if not passed:
    print("\n".join(text.splitlines()[-15:]))
    print(f"FAIL  {args.check}: simulator exit {code}, log {log}")
    sys.exit(1)
if faults:
    print(f"FAIL  {args.check}: {len(faults)} macro coverage faults, log {log}")
    sys.exit(1)
print(f"PASS  {args.check}")
