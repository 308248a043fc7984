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
parser.add_argument("plusargs", nargs="*")
args = parser.parse_args()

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
if not passed:
    print("\n".join(text.splitlines()[-15:]))
    print(f"FAIL  {args.check}: simulator exit {code}, log {log}")
    sys.exit(1)
print(f"PASS  {args.check}")
