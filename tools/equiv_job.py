#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Scan ports that the netlist may rewire and the reference ties off
SCAN_OUTPUTS = ["scan_out"]
CLOCKS = ["clk", "reg_clk"]
CONSTANTS = {"scan_en": 0, "scan_mode": 0}


def strip_output(netlist, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", netlist, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv_job: the netlist has no port {port}")
    names.remove(port)
    netlist = netlist[:header.start(1)] + ", ".join(names) + netlist[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    netlist, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", netlist)
    if count != 1:
        sys.exit(f"equiv_job: cannot find the declaration of {port}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--golden-netlist", help="a synthesized netlist of the RTL, compared in the RTL's place")
    args = parser.parse_args()

    root = Path.cwd()
    work = Path(args.dir).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    for lib in args.libs + args.macro_libs:
        command += ["--lib", str((root / lib).resolve())]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    command += [str(root / source) for source in args.rtl]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "ref.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit(f"equiv_job: reference failed with exit {result.returncode}")

    findings = (inputs / "ref.findings").read_text().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip()}
    if "stop" in kinds:
        sys.exit("equiv_job: the reference was not written")
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # CANDIDATE
    netlist = Path(args.netlist).read_text()
    for port in SCAN_OUTPUTS:
        netlist = strip_output(netlist, port)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(Path(args.stages).resolve(), inputs / "st", symlinks=False)

    # A metal-only fix keeps the base's gates, so its netlist is compared with the patched RTL's
    # own synthesis, which gatesyn proves equal to that RTL, with gate-level cells on both sides.
    golden = "in/ref.v"
    if args.golden_netlist:
        text = Path(args.golden_netlist).read_text()
        for port in SCAN_OUTPUTS:
            text = strip_output(text, port)
        (inputs / "syn.v").write_text(text)
        golden = "in/syn.v"

    # JOB
    libs = ", ".join(f"'{(root / lib).resolve()}'" for lib in args.libs + args.macro_libs)
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        f"coarse_cells: {'false' if args.golden_netlist else 'true'}",
        f"clock: [{', '.join(CLOCKS)}]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/st']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    if loose:
        print(f"equiv_job: the reference holds {', '.join(sorted(loose))}, so its x matches any value")


if __name__ == "__main__":
    main()
