#!/usr/bin/env python3
"""Count the hold buffers of routed netlists by the endpoints that each chain of them serves."""
import argparse
import re
from collections import Counter, defaultdict

from layout_db import Netlist

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")
MACRO_NAMES = (
    (r"u_core\.u_ingress\.g_ram\[(\d)\]\.", "segment buffer {}"),
    (r"u_core\.u_parse\.u_lit_ram\.", "literal price"),
    (r"u_core\.u_parse\.u_window\.u_macro\[(\d)\]\.", "window {}"),
    (r"u_core\.u_trace\.g_ram\[(\d)\]\.", "trace store {}"),
)
MACRO_PINS = {
    "addr_in": "addr", "waddr_in": "addr", "raddr_in": "addr",
    "wd_in": "data in", "wdata_in": "data in",
    "we_in": "we/ce", "ce_in": "we/ce", "wen_in": "we/ce", "ren_in": "we/ce",
    "wmask_in": "mask",
}
REGISTER_PINS = {"D": "data", "SI": "scan in", "SE": "scan enable"}
HOLD = re.compile(r"hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST, once per layout")
parser.add_argument("--registers", action="store_true", help="name the register of each data and scan class")
parser.add_argument("--out")
args = parser.parse_args()


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC"))


def is_endpoint(cell):
    return cell.startswith(MACROS) or is_register(cell) or cell.startswith("ICG")


def unit(instance):
    parts = instance.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0]
    if parts[1] == "u_parse" and len(parts) > 3 and re.match(r"u_(lane\[\d+\]|window|select)$", parts[2]):
        return "parse." + parts[2][2:]
    if parts[1] == "u_traceback" and len(parts) > 3 and parts[2] == "u_fifo":
        return "traceback.fifo"
    return parts[1][2:]


def classify(instance, cell, pin):
    if cell == "port":
        return "output port"
    if cell.startswith(MACROS):
        for pattern, label in MACRO_NAMES:
            match = re.match(pattern, instance)
            if match:
                return f"{label.format(*match.groups())} {MACRO_PINS.get(pin, pin)}"
        raise SystemExit(f"macro {instance} is of no known unit")
    if cell.startswith("ICG"):
        return f"{unit(instance)} clock gate {pin}"
    kind = REGISTER_PINS.get(pin, pin)
    if args.registers:
        register = re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", instance.rsplit(".", 1)[-1]))
        return f"{unit(instance)} {register} {kind}"
    return f"{unit(instance)} {kind}"


# NETLIST GRAPH
def read(path):
    netlist = Netlist(path)
    cells = {}
    drives = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, connections) in netlist.instances.items():
        cells[name] = cell
        outputs = 0
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drives[name].append(net)
                    outputs += 1
                else:
                    loads[net].append((name, pin))
        # Spare cells stand with their outputs open.
        if connections and not outputs and "spare_" not in name:
            raise SystemExit(f"{path}: {name} ({cell}) drives no net that this script knows as an output")
    ports = {name for name, direction in netlist.port_bits.items() if direction == "output"}
    return cells, drives, loads, ports


def sinks(start, cells, drives, loads, ports, through):
    """Loads reached forward from start, through the cells that through() accepts."""
    found = []
    seen = {start}
    frontier = [start]
    while frontier:
        instance = frontier.pop()
        for net in drives[instance]:
            if net in ports:
                found.append((net, "port", ""))
            for load, pin in loads[net]:
                if through(load) and load not in seen:
                    seen.add(load)
                    frontier.append(load)
                elif not through(load):
                    found.append((load, cells[load], pin))
    return found


# COUNT
results = {}
for item in args.netlist:
    label, path = item.split("=", 1)
    cells, drives, loads, ports = read(path)
    holds = [name for name in cells if HOLD.match(name)]
    if not holds:
        raise SystemExit(f"{path}: no hold buffers (instances named hold<N>)")
    counts = Counter()
    for hold in holds:
        ends = []
        for instance, cell, pin in sinks(hold, cells, drives, loads, ports, lambda name: HOLD.match(name)):
            if cell == "port" or is_endpoint(cell):
                ends.append((instance, cell, pin))
            else:
                ends.extend(sinks(instance, cells, drives, loads, ports, lambda name: not is_endpoint(cells[name])))
        if not ends:
            raise SystemExit(f"{path}: {hold} reaches no register, macro or port")
        for instance, cell, pin in ends:
            counts[classify(instance, cell, pin)] += 1.0 / len(ends)
    if abs(sum(counts.values()) - len(holds)) > 0.5:
        raise SystemExit(f"{path}: the classes hold {sum(counts.values()):.1f} of {len(holds)} buffers")
    results[label] = (len(holds), counts)

# TABLE
# A buffer ahead of a fan-out is shared out equally between the endpoints behind it.
labels = list(results)
classes = sorted({name for _, counts in results.values() for name in counts},
                 key=lambda name: -max(results[label][1][name] for label in labels))
lines = [f"{'class':44s}" + "".join(f"{label:>10s}" for label in labels)]
lines.append(f"{'hold buffers':44s}" + "".join(f"{results[label][0]:>10d}" for label in labels))
for name in classes:
    values = [results[label][1][name] for label in labels]
    if max(values) >= 0.5:
        lines.append(f"{name:44s}" + "".join(f"{value:>10.0f}" for value in values))
text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as stream:
        stream.write(text)
print(text, end="")
