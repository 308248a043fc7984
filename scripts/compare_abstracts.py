#!/usr/bin/env python3
"""Hold an abstract's outline and signal pins equal to those of a reference abstract."""
import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *(f"{float(value):.4f}" for value in words[1:5])))
    if size is None or not pins:
        sys.exit(f"FAIL  {path}: no SIZE or no PIN")
    return size, pins


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

reference_size, reference_pins = read_abstract(args.reference)
size, pins = read_abstract(args.lef)
faults = []
if size != reference_size:
    faults.append(f"outline {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
for name in sorted(set(reference_pins) | set(pins)):
    if name not in pins or name not in reference_pins:
        faults.append(f"pin {name} only in {'the reference' if name in reference_pins else args.lef}")
        continue
    if reference_pins[name]["use"] in ("POWER", "GROUND"):
        continue
    if pins[name] != reference_pins[name]:
        faults.append(f"pin {name} differs: {pins[name]} against {reference_pins[name]}")
for fault in faults[:20]:
    print(f"FAIL  {fault}")
signals = sum(1 for pin in reference_pins.values() if pin["use"] not in ("POWER", "GROUND"))
if faults:
    print(f"FAIL  {len(faults)} differences from {args.reference}")
    sys.exit(1)
print(f"PASS  outline {size[0]} x {size[1]} um and {signals} signal pins equal to {args.reference}")
