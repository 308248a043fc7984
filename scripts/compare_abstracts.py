#!/usr/bin/env python3
"""Hold an abstract's outline and signal pins equal to those of a reference abstract.

With --order-only the abstract has an outline and pin places of its own, and each signal pin
must keep its direction, use and layer and lie on the same side, in the same order along it, as
in the reference."""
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
parser.add_argument("--order-only", action="store_true",
                    help="hold the pins of each side to the reference's order, not to its outline and places")
args = parser.parse_args()


def sides(size, pins):
    """Signal pin names along each side, by the centre of the first shape and then by name."""
    width, height = float(size[0]), float(size[1])
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        if x1 <= 0.0:
            side, along = "west", (y1 + y2) / 2
        elif x2 >= width:
            side, along = "east", (y1 + y2) / 2
        elif y1 <= 0.0:
            side, along = "south", (x1 + x2) / 2
        elif y2 >= height:
            side, along = "north", (x1 + x2) / 2
        else:
            side, along = "inside", 0.0
        found.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in found.items()}


def layers(pin):
    return (pin["direction"], pin["use"], tuple(shape[0] for shape in pin["shapes"]))

reference_size, reference_pins = read_abstract(args.reference)
size, pins = read_abstract(args.lef)
faults = []
if args.order_only:
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins or name not in reference_pins:
            faults.append(f"pin {name} only in {'the reference' if name in reference_pins else args.lef}")
        elif reference_pins[name]["use"] not in ("POWER", "GROUND") and layers(pins[name]) != layers(reference_pins[name]):
            faults.append(f"pin {name}: {layers(pins[name])} against {layers(reference_pins[name])}")
    reference_sides, found_sides = sides(reference_size, reference_pins), sides(size, pins)
    for side in sorted(set(reference_sides) | set(found_sides)):
        expected, found = reference_sides.get(side, []), found_sides.get(side, [])
        if expected != found:
            first = next((i for i, (a, b) in enumerate(zip(expected, found)) if a != b), min(len(expected), len(found)))
            faults.append(f"{side} side: {len(found)} pins against {len(expected)}, first difference at place {first}")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  {len(faults)} differences from the pin order of {args.reference}")
        sys.exit(1)
    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(found_sides.items()))
    print(f"PASS  outline {size[0]} x {size[1]} um; signal pins in the order of {args.reference} on each side ({counts})")
    sys.exit(0)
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
