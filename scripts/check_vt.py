#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)\b")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def masters(path):
    found = []
    with open(path) as text:
        if path.endswith(".def"):
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        found.append(match.group(2))
        else:
            for line in text:
                match = VERILOG_INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    found.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        cells = masters(args.design)
    except OSError as error:
        sys.exit(f"check_vt: {error}")
    # Fill and tap cells are counted apart, so that they never dilute the share.
    flavours = {}
    physical = {}
    for master in cells:
        match = CELL.search(master)
        flavour = match.group(1) if match else "macro"
        if PHYSICAL.match(master):
            physical[flavour] = physical.get(flavour, 0) + 1
        else:
            flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    if total == 0 or total == flavours.get("macro", 0):
        sys.exit(f"check_vt: no cell instances read from {args.design}")

    slvt = flavours.get("SL", 0)
    share = 100.0 * slvt / total
    for flavour in sorted(flavours):
        print(f"{flavour:6s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")
    if physical:
        everything = total + sum(physical.values())
        print(f"fill and taps {sum(physical.values())}; SLVT with them {slvt + physical.get('SL', 0)} of {everything} "
              f"instances, {100.0 * (slvt + physical.get('SL', 0)) / everything:.2f}%")
    print(f"SLVT {slvt} of {total} instances without fill and taps, {share:.2f}% (limit {args.max_slvt_pct:.0f}%)")
    if share > args.max_slvt_pct:
        print("FAIL: SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
