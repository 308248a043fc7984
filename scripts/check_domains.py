#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_db import Netlist, cell_directions, read_def

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--upf", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append(f"FAIL  {message}")


for path in [args.netlist, args.def_file, args.upf, *args.models]:
    if not Path(path).is_file():
        sys.exit(f"FAIL  {path} is missing")

netlist = Netlist(args.netlist)
components, supplies, fence = read_def(args.def_file)
directions = cell_directions(args.models)

# SUPPLY BY REGION
# The fence holds the always-on strip. A cell belongs to the region that holds its origin,
# since the fence is row-aligned and no cell crosses its edge.
def kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("fake"):
        return "macro"
    return "cell"


counts = Counter()
domain = {}
for name, (master, x, y) in components.items():
    inside = fence[0] <= x < fence[2] and fence[1] <= y < fence[3]
    region = "strip" if inside else "switched"
    net = supplies.get(name, {}).get("VDD")
    counts[(region, kind(master), net)] += 1
    domain[name] = net
    wanted = "VDD_AO" if inside else "VDD_SW"
    if net != wanted:
        fail(f"{name} ({master}) in the {region} region has VDD on {net}")

lines.append("region    kind    supply   count")
for (region, what, net), count in sorted(counts.items(), key=lambda item: (item[0][0], item[0][1], str(item[0][2]))):
    lines.append(f"{region:9} {what:7} {str(net):8} {count:6}")

missing = [name for name in netlist.instances if name not in components]
if missing:
    fail(f"{len(missing)} netlist instances are not in the DEF, first {missing[0]}")

# CONNECTIVITY
drivers = defaultdict(list)
loads = defaultdict(list)
for name, (cell, pins) in netlist.instances.items():
    model = directions.get(cell)
    if model is None:
        if pins:
            fail(f"no model gives the pin directions of {cell}")
        continue
    for pin, nets in pins.items():
        for net in nets:
            if model.get(pin) == "output":
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
for bit, direction in netlist.port_bits.items():
    (drivers if direction == "input" else loads)[bit].append(("PORT", bit))


def driver_of(net):
    found = drivers.get(net, [])
    return found[0] if len(found) == 1 else (None, None)


def source_through_buffers(net, limit=12):
    """Walk back over buffers and inverters; give the first other driver and the inversion count."""
    inversions = 0
    path = []
    for _ in range(limit):
        name, pin = driver_of(net)
        if name is None or name == "PORT":
            return name, pin, inversions, path
        cell = netlist.instances[name][0]
        if re.match(r"(BUF|HB\dx|INV|CKINV)", cell):
            path.append(name)
            if cell.startswith(("INV", "CKINV")):
                inversions += 1
            net = netlist.instances[name][1]["A"][0]
            continue
        return name, pin, inversions, path
    return None, None, inversions, path


# ISOLATION STRATEGIES OF THE UPF
upf = Path(args.upf).read_text().replace("\\\n", " ")
strategies = []
for match in re.finditer(r"^set_isolation\s+(\w+)(.*)$", upf, re.M):
    name, options = match.groups()
    elements = re.search(r"-elements\s+\{([^}]*)\}", options)
    applies = re.search(r"-applies_to\s+(\w+)", options)
    if "-no_isolation" in options:
        continue
    value = re.search(r"-clamp_value\s+(\d)", options)
    signal = re.search(r"-isolation_signal\s+(\S+)", options)
    sense = re.search(r"-isolation_sense\s+(\w+)", options)
    instance = re.search(r"-instance\s+\[clamp_cells\s+(\w+)\s+(\w+)\s+(\d+)\s+(\w+)\]", options)
    if not (elements and applies and value and signal and sense and instance):
        fail(f"UPF strategy {name} is not read: {options.strip()[:80]}")
        continue
    clamp, port, width, polarity = instance.groups()
    strategies.append({
        "name": name, "applies": applies.group(1), "value": int(value.group(1)),
        "signal": signal.group(1), "sense": sense.group(1),
        "clamp": clamp, "port": port, "width": int(width), "polarity": polarity,
    })
if not strategies:
    fail("the UPF holds no isolation strategy")

clamp_cells = {}
for strategy in strategies:
    for bit in range(strategy["width"]):
        cell = f"u_iso.{strategy['clamp']}.g_bit[{bit}].{strategy['polarity']}.u_clamp"
        port = strategy["port"] if strategy["width"] == 1 else f"{strategy['port']}[{bit}]"
        clamp_cells[cell] = (strategy, port)

# CLAMP ENABLE
enable_and = "u_iso.u_clamp_and"
if enable_and not in netlist.instances:
    fail(f"{enable_and} is missing")
else:
    pins = netlist.instances[enable_and][1]
    source, _, _, request_path = source_through_buffers(pins["A"][0])
    if source != "u_power.u_power_clk.iso$_DFF_P_":
        fail(f"{enable_and}/A comes from {source}, not the isolation flop")
    source, pin, inversions, scan_path = source_through_buffers(pins["B"][0])
    if not (source == "PORT" and pin == "scan_mode" and inversions % 2 == 1):
        fail(f"{enable_and}/B comes from {source}/{pin} with {inversions} inversions, not NOT scan_mode")
    for cell in request_path + scan_path + [enable_and, "u_power.u_power_clk.iso$_DFF_P_"]:
        if domain.get(cell) != "VDD_AO":
            fail(f"clamp enable cell {cell} is on {domain.get(cell)}")

# CLAMP CELLS
checked = 0
for cell, (strategy, port) in sorted(clamp_cells.items()):
    if cell not in netlist.instances:
        fail(f"{strategy['name']}: clamp {cell} is missing")
        continue
    master, pins = netlist.instances[cell]
    gate = "AND2" if strategy["value"] == 0 else "OR2"
    if not master.startswith(gate):
        fail(f"{strategy['name']}: {cell} is {master}, clamp value {strategy['value']} needs {gate}")
    if domain.get(cell) != "VDD_AO":
        fail(f"{strategy['name']}: {cell} is on {domain.get(cell)}")
    source, _, inversions, path = source_through_buffers(pins["B"][0])
    wanted = 1 if strategy["sense"] == "low" else 0
    if source != enable_and or inversions % 2 != wanted:
        fail(f"{strategy['name']}: {cell}/B comes from {source} with {inversions} inversions, not {strategy['signal']}")
    for buffer in path:
        if domain.get(buffer) != "VDD_AO":
            fail(f"{strategy['name']}: enable buffer {buffer} is on {domain.get(buffer)}")
    name, pin = driver_of(pins["A"][0])
    if strategy["applies"] == "outputs":
        if name in (None, "PORT") or domain.get(name) != "VDD_SW":
            fail(f"{strategy['name']}: {cell}/A is driven by {name}, not by the switched core")
        outputs = [load for load in loads[pins["Y"][0]]]
        for load, load_pin in outputs:
            if load != "PORT" and domain.get(load) != "VDD_AO":
                fail(f"{strategy['name']}: {cell} drives {load} on {domain.get(load)}")
    else:
        source, pin, _, _ = source_through_buffers(pins["A"][0])
        if source != "PORT":
            fail(f"{strategy['name']}: {cell}/A is driven by {source}, not by a port")
        if not any(domain.get(load) == "VDD_SW" for load, _ in loads[pins["Y"][0]]):
            fail(f"{strategy['name']}: {cell} drives no switched cell")
    checked += 1

# CROSSINGS
crossings = 0
clamped = 0
for net, sources in drivers.items():
    for source, _ in sources:
        if source == "PORT" or domain.get(source) != "VDD_SW":
            continue
        for load, pin in loads[net]:
            if load == "PORT":
                crossings += 1
                fail(f"output port {pin} is driven by switched cell {source}")
            elif domain.get(load) == "VDD_AO":
                crossings += 1
                if load in clamp_cells and clamp_cells[load][0]["applies"] == "outputs" and pin == "A":
                    clamped += 1
                else:
                    fail(f"always-on {load}/{pin} is driven by switched {source} without a clamp")

summary = (f"{len(strategies)} strategies, {checked} clamps checked, {crossings} crossings from the switched "
           f"domain, {clamped} through clamps, {len(failures)} failures")
lines.append(summary)
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:60]))
if len(lines) > 60:
    print(f"... {len(lines) - 60} more lines in {args.out}")
if failures or checked == 0:
    sys.exit(1)
