#!/usr/bin/env python3

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

TIMING_SCRIPT = Path(__file__).with_name("port_registers.tcl")
SESSION_TIMEOUT_S = 900
CLASSES = ("clamp_enable", "ready_valid", "candidates", "sequences", "scan_ends")


class Unreadable(Exception):
    pass


# SESSIONS

def run_corner(args, corner):
    spef = args.parasitics / f"{corner}.spef"
    if not spef.is_file():
        raise Unreadable(f"{spef}: missing")
    report = args.out / f"port_registers_{corner}.txt"
    log = args.out / f"port_registers_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, PORT_CORNER=corner, PORT_PLATFORM=str(args.platform), PORT_LAYOUT=str(args.layout),
                       PORT_SPEF=str(spef), PORT_SDC=str(args.sdc), PORT_REPORT=str(report))
    command = shlex.split(args.pnr_command) + [str(TIMING_SCRIPT)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{log}: timed out after {SESSION_TIMEOUT_S} s")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-10:]
        raise Unreadable(f"{log}: exit {result.returncode}\n    " + "\n    ".join(tail))
    return read_report(report, corner)


def read_report(path, corner):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner} mode func" or lines[-1] != "done":
        raise Unreadable(f"{path}: not a whole report of corner {corner}")
    found = {"mean": None, "classes": {}, "members": {}, "other_clock": [], "input_hold": None}
    for line in lines[1:-1]:
        words = line.split()
        if len(words) < 3 or words[1] != corner:
            raise Unreadable(f"{path}: unread line: {line}")
        if words[0] == "mean" and len(words) == 4:
            found["mean"] = (float(words[2]), int(words[3]))
        elif words[0] == "class" and len(words) == 5 and words[3:] == ["0", "none"]:
            found["classes"][words[2]] = None
        elif words[0] == "class" and len(words) == 8:
            found["classes"][words[2]] = {"count": int(words[3]), "least": float(words[4]), "most": float(words[5]),
                                          "worst": float(words[6]), "register": words[7]}
        elif words[0] == "member" and len(words) == 5:
            found["members"][words[3]] = (words[2], float(words[4]))
        elif words[0] == "input_hold" and len(words) == 4:
            found["input_hold"] = (float(words[2]), words[3])
        elif words[0] == "other_clock" and len(words) == 3:
            found["other_clock"].append(words[2])
        else:
            raise Unreadable(f"{path}: unread line: {line}")
    if found["mean"] is None:
        raise Unreadable(f"{path}: no mean arrival")
    if found["input_hold"] is None:
        raise Unreadable(f"{path}: no input hold of the candidate stream")
    missing = [name for name in CLASSES + ("all",) if name not in found["classes"]]
    if missing:
        raise Unreadable(f"{path}: no row for {', '.join(missing)}")
    return found


# SCAN CHAINS

def chain_ends(path):
    """{chain: (first, last)} of the chains on clk."""
    ends = {}
    chain = None
    registers = []
    for line in list(Path(path).read_text().splitlines()) + ["chain end"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if chain is not None:
                if not registers:
                    raise Unreadable(f"{path}: chain {chain} lists no register")
                ends[chain] = (registers[0], registers[-1])
            chain = words[1] if len(words) > 2 and words[2] == "clk" else None
            registers = []
        elif len(words) == 3 and words[0].isdigit():
            registers.append(words[2])
        else:
            raise Unreadable(f"{path}: unread line: {line}")
    if not ends:
        raise Unreadable(f"{path}: no chain on clk")
    return ends


# TABLE

def offsets(row):
    if row is None:
        return "empty"
    least, most = (round(row[side], 1) + 0.0 for side in ("least", "most"))
    return f"{least:+.1f} to {most:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True, help="final layout database")
    parser.add_argument("--parasitics", type=Path, required=True, help="folder with CORNER.spef of each corner")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan chain listing of the layout")
    parser.add_argument("--pnr-command", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--bound-ps", type=float, default=50.0)
    parser.add_argument("--aim-ps", type=float, default=30.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    for path in (args.layout, args.sdc, args.platform, args.chains):
        if not path.exists():
            failures.append(f"{path}: missing")
    try:
        chains = chain_ends(args.chains) if args.chains.exists() else {}
    except Unreadable as error:
        failures.append(str(error))
        chains = {}

    # CORNERS
    results = {}
    if not failures:
        for corner in args.corners:
            try:
                results[corner] = run_corner(args, corner)
            except Unreadable as error:
                failures.append(f"corner {corner}: {error}")

    # CHECKS
    above_aim = []
    for corner, found in results.items():
        for name in CLASSES + ("all",):
            row = found["classes"][name]
            if row is None:
                failures.append(f"{name} at {corner}: no register")
            elif row["worst"] > args.bound_ps:
                failures.append(f"{name} at {corner}: {row['worst']:.1f} ps from the mean ({row['register']}), "
                                f"over the {args.bound_ps:g} ps bound")
            elif row["worst"] > args.aim_ps and name != "all":
                above_aim.append(f"{name} at {corner} {row['worst']:.1f} ps")
        slack, endpoint = found["input_hold"]
        if slack < 0:
            failures.append(f"candidate input hold at {corner}: {slack:+.1f} ps at {endpoint}")
        for chain, registers in sorted(chains.items(), key=lambda item: int(item[0])):
            for register in registers:
                if register not in found["members"]:
                    failures.append(f"{corner}: scan chain {chain} end {register} is not among the port registers")
    counts = {name: {found["classes"][name]["count"] if found["classes"][name] else 0 for found in results.values()}
              for name in CLASSES + ("all",)}
    for name, values in counts.items():
        if len(values) > 1:
            failures.append(f"{name}: the register count differs between corners ({sorted(values)})")

    # REPORT
    lines = [
        "Port registers of clk from the mean clock arrival, functional mode",
        f"layout      {args.layout}",
        f"SDC         {args.sdc}",
        f"parasitics  {args.parasitics}",
        f"bound {args.bound_ps:g} ps, aim {args.aim_ps:g} ps",
        "",
    ]
    if results:
        lines.append(f"{'corner':8s} {'registers':>9s} {'mean ps':>9s}  registers on other clocks")
        for corner, found in results.items():
            mean, registers = found["mean"]
            lines.append(f"{corner:8s} {registers:9d} {mean:9.1f}  {' '.join(found['other_clock']) or 'none'}")
        lines.append("")
        corners = list(results)
        head = f"{'class':14s} {'registers':>9s}  " + "".join(f"{corner + ' ps':17s}" for corner in corners)
        lines.append(head + f"{'worst ps':>8s}  {'at':4s} register")
        for name in CLASSES + ("all",):
            rows = {corner: results[corner]["classes"][name] for corner in corners}
            count = max(counts[name]) if counts[name] else 0
            cells = "".join(f"{offsets(rows[corner]):17s}" for corner in corners)
            judged = [(row["worst"], corner, row["register"]) for corner, row in rows.items() if row]
            if judged:
                worst, corner, register = max(judged)
                lines.append(f"{name:14s} {count:9d}  {cells}{worst:8.1f}  {corner:4s} {register}")
            else:
                lines.append(f"{name:14s} {count:9d}  {cells}{'-':>8s}")
        lines.append("")
        lines.append("candidate input hold, least slack: " + ", ".join(
            f"{corner} {results[corner]['input_hold'][0]:+.1f} ps" for corner in corners)
            + f" ({results[corners[-1]]['input_hold'][1]} at {corners[-1]})")
        lines.append("")
    if above_aim:
        lines.append("above the aim: " + ", ".join(above_aim))
    lines.extend(f"FAIL  {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    (args.out / "port_registers.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
