#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

RUN_LINE = re.compile(r"^PORT RUN (\S.*)$")
DIGEST_LINE = re.compile(r"^PORT DIGEST ([0-9a-f]{16})$")


def bench_lines(lines):
    # Lines that begin with "- " are the simulator's own report after $finish.
    return [line for line in lines if line.strip() and not line.startswith("- ")]


def split_runs(path):
    runs = []
    name = None
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        match = RUN_LINE.match(line)
        if match:
            if name is not None or lines:
                runs.append((name, lines))
            name = match.group(1).strip()
            lines = []
        else:
            lines.append(line)
    if name is not None or bench_lines(lines):
        runs.append((name, lines))
    return runs


def judge_run(lines):
    problems = []
    digests = []
    for line in lines:
        if line.startswith("PORT DIGEST"):
            match = DIGEST_LINE.match(line.strip())
            if match:
                digests.append(match.group(1))
            else:
                problems.append(f"unreadable digest line '{line.strip()}'")
        elif line.startswith("BENCH FAIL") or line.startswith("%Error"):
            problems.append(f"'{line.strip()[:100]}'")
    if not digests:
        problems.append("no PORT DIGEST line")
    elif len(digests) > 1:
        problems.append(f"{len(digests)} PORT DIGEST lines")
    kept = bench_lines(lines)
    if not kept or kept[-1].strip() != "BENCH PASS":
        problems.append("does not end with BENCH PASS")
    return (digests[0] if len(digests) == 1 else None), problems


def read_side(path, problems):
    runs = {}
    if path.is_dir():
        logs = sorted(path.glob("*.log"))
        if not logs:
            problems.append(f"{path}: no .log files")
    elif path.is_file():
        logs = [path]
    else:
        problems.append(f"{path}: log missing")
        logs = []
    for log in logs:
        found = split_runs(log)
        if not found:
            problems.append(f"{log}: no run in the log")
        for name, lines in found:
            if name is None:
                problems.append(f"{log}: output without a PORT RUN line")
                name = log.stem
            if name in runs:
                problems.append(f"{log}: run {name} appears twice")
                continue
            runs[name] = (log, lines)
    return runs, {log.name for log in logs}


def main():
    parser = argparse.ArgumentParser(
        description="Compare the PORT DIGEST of every bench run between two logs or two folders of logs.")
    parser.add_argument("first", type=pathlib.Path, help="log, or folder of .log files")
    parser.add_argument("second", type=pathlib.Path, help="log, or folder of .log files")
    args = parser.parse_args()

    problems = []
    first, first_logs = read_side(args.first, problems)
    second, second_logs = read_side(args.second, problems)
    if args.first.is_dir() and args.second.is_dir():
        for name in sorted(first_logs ^ second_logs):
            problems.append(f"{name}: log missing in {args.second if name in first_logs else args.first}")

    compared = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            problems.append(f"run {name}: missing in {args.first if name not in first else args.second}")
            continue
        digest_a, problems_a = judge_run(first[name][1])
        digest_b, problems_b = judge_run(second[name][1])
        problems += [f"run {name} in {first[name][0]}: {text}" for text in problems_a]
        problems += [f"run {name} in {second[name][0]}: {text}" for text in problems_b]
        if digest_a and digest_b:
            same = digest_a == digest_b
            print(f"{'same' if same else 'DIFFERENT':9} {digest_a} {digest_b}  {name}")
            if not same:
                problems.append(f"run {name}: digest {digest_a} against {digest_b}")
        compared += 1

    for text in problems:
        print(f"FAIL {text}")
    if problems or compared == 0:
        print(f"FAIL {len(problems)} problems in {compared} runs")
        return 1
    print(f"PASS {compared} runs, every digest equal and every run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
