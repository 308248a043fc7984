#!/usr/bin/env python3
import argparse
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from layout_db import Netlist
from supply_data import Unreadable, lef_masters, netlist_name, options, platform_lefs, read_upf, tcl_list

TOP = "bop_engine"
SUPPLIES = ("VDD_SW", "VDD_AO", "VSS")
STRIP = "PD_AO"
ENABLE_GATE = "u_iso.u_clamp_and"
CLAMP = re.compile(r"u_iso\.\w+\.g_bit\[\d+\]\.g_\w+\.u_clamp")
BUFFERS = re.compile(r"(BUF|HB\dx|INV|CKINV)")
LIBERTIES = [f"{TOP}_{corner}.lib" for corner in ("SS", "TT", "FF")] + \
            [f"{TOP}_shift_{corner}.lib" for corner in ("SS", "TT", "FF")]


# LAYOUT

def read_layout(path):
    """Components, the strip, the supply ties and M9 wires of the special nets, and the
    connections of every signal net, from the routed DEF."""
    layout = {"components": {}, "fence": [], "ties": {}, "wires": defaultdict(set), "special_use": {},
              "pins": {}, "nets": defaultdict(list), "every": {}, "die": None, "dbu": None}
    section = None
    net = None
    connecting = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(values[:4])
                elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS":
                found = re.match(r"\s*- (\S+) (.*)", line)
                if found and found.group(1) == STRIP:
                    values = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
                    layout["fence"] += [tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4)]
            elif section == "COMPONENTS":
                if words[0] != "-":
                    continue
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not found:
                    raise Unreadable(f"{path}: unread component: {line.strip()[:100]}")
                name, master, x, y = found.groups()
                layout["components"][name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "PINS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    joined = " ".join(statement)
                    statement = []
                    found = re.match(r"- (\S+) \+ NET (\S+)", joined)
                    if found:
                        direction = re.search(r"\+ DIRECTION (\S+)", joined)
                        use = re.search(r"\+ USE (\S+)", joined)
                        layout["pins"][found.group(1).replace("\\", "")] = {
                            "net": found.group(2).replace("\\", ""), "direction": direction.group(1) if direction else None,
                            "use": use.group(1) if use else "SIGNAL"}
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    connecting = True
                if connecting:
                    head = line.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if instance == "PIN":
                            continue
                        if instance == "*":
                            layout["every"][pin] = net
                        else:
                            layout["ties"].setdefault(instance.replace("\\", ""), {})[pin] = net
                    if "+" in line:
                        connecting = False
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    layout["special_use"][net] = use.group(1)
                wire = re.match(r"\s*(?:\+ ROUTED|NEW) M9 (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$", line)
                if wire:
                    half = int(wire.group(1)) // 2
                    x1, y1 = int(wire.group(2)), int(wire.group(3))
                    x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
                    if x1 != x2 and y1 != y2:
                        raise Unreadable(f"{path}: diagonal M9 wire: {line.strip()}")
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    layout["wires"][net].add(rect)
                elif re.match(r"\s*(?:\+ ROUTED|NEW) M9 ", line):
                    raise Unreadable(f"{path}: unread M9 wire: {line.strip()}")
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    connecting = True
                if connecting:
                    head = line.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        layout["nets"][net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in line or line.rstrip().endswith(";"):
                        connecting = False
    for key in ("components", "fence", "ties", "pins", "nets"):
        if not layout[key]:
            raise Unreadable(f"{path}: nothing read for {key}")
    if layout["dbu"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return layout


def in_strip(layout, name):
    _, x, y = layout["components"][name]
    return any(left <= x < right and bottom <= y < top for left, bottom, right, top in layout["fence"])


def tie(layout, name, pin):
    """Net of one supply pin; a '( * PIN )' connection ties that pin of every component."""
    return layout["ties"].get(name, {}).get(pin, layout["every"].get(pin))


def supply_pins(masters, master):
    pins = masters.get(master)
    if pins is None:
        raise Unreadable(f"no LEF gives the pins of {master}")
    return {pin: info["use"] for pin, info in pins.items() if info["use"] in ("POWER", "GROUND")}


# DOMAINS OF THE LAYOUT
# Each instance's supply is read twice, from the fence that holds its origin and from the
# special net that its power pin is tied to, and the two must agree.

def layout_supplies(layout, masters, report, failures):
    power = {}
    counts = Counter()
    wrong = []
    for name, (master, _, _) in layout["components"].items():
        wanted = "VDD_AO" if in_strip(layout, name) else "VDD_SW"
        for pin, use in supply_pins(masters, master).items():
            net = tie(layout, name, pin)
            expected = wanted if use == "POWER" else "VSS"
            if net != expected:
                wrong.append(f"layout: {name} ({master}) {pin} is tied to {net}, its region needs {expected}")
        power[name] = wanted
        counts[wanted] += 1
    failures.extend(wrong[:10])
    if len(wrong) > 10:
        failures.append(f"layout: {len(wrong) - 10} more supply pins tied against their region")
    report.append(f"layout: {counts['VDD_AO']} instances in the {STRIP} fence on VDD_AO, "
                  f"{counts['VDD_SW']} outside it on VDD_SW")
    return power


def port_supplies(layout, masters, power, always_on):
    """Supply of each port from the cells on its net: receivers for inputs, the driver for outputs."""
    supplies = {}
    for port, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        cells = set()
        for instance, cell_pin in layout["nets"].get(pin["net"], []):
            if instance == "PIN":
                continue
            master = layout["components"][instance][0]
            direction = masters[master].get(cell_pin, {}).get("direction")
            if direction is None:
                raise Unreadable(f"{master} has no pin {cell_pin} in its LEF")
            if (direction == "OUTPUT") == (pin["direction"] == "OUTPUT"):
                cells.add(power[instance])
        if len(cells) > 1:
            raise Unreadable(f"port {port} reaches cells on {' and '.join(sorted(cells))}")
        supplies[port] = (cells.pop(), "cells") if cells else (always_on, "no cell")
    return supplies


# UPF

def check_upf(args, layout, netlist, power, ports, report, failures):
    path = args.views / f"{TOP}.upf"
    commands = read_upf(path)
    sets = {}
    domains = {}
    top = None
    for words in commands:
        found = options(words)
        if words[0] == "create_supply_set":
            sets[words[1]] = dict(tcl_list(value) for value in found.get("-function", []))
        elif words[0] == "create_power_domain":
            elements = [element for value in found.get("-elements", []) for element in tcl_list(value)]
            supplies = dict(tcl_list(value) for value in found.get("-supply", []))
            domains[found[""][0]] = {"elements": elements, "primary": supplies.get("primary")}
            if "." in elements:
                top = found[""][0]
    if top != STRIP or len(domains) != 2:
        raise Unreadable(f"{path}: the domains are {sorted(domains)} with {top} on '.', not {STRIP} and one more")
    switched = next(name for name in domains if name != top)
    domain_power = {name: sets[domain["primary"]]["power"] for name, domain in domains.items()}

    # Members
    listed = Counter()
    for element in domains[switched]["elements"]:
        name, pin = netlist_name(element)
        if pin is not None:
            failures.append(f"UPF: {switched} names the pin {element}")
        listed[name] += 1
    for name, count in listed.items():
        if count > 1:
            failures.append(f"UPF: {name} is listed {count} times in {switched}")
        if name not in layout["components"]:
            failures.append(f"UPF: {switched} lists {name}, which is no instance of the layout")
    membership = {name: (switched if name in listed else top) for name in netlist.instances}
    if set(netlist.instances) != set(layout["components"]):
        failures.append("UPF: the netlist and the DEF hold different instances")
    wrong = [name for name, domain in membership.items() if domain_power[domain] != power.get(name)]
    for name in wrong[:5]:
        failures.append(f"UPF: {name} is in {membership[name]} ({domain_power[membership[name]]}), "
                        f"the layout ties it to {power.get(name)}")
    if len(wrong) > 5:
        failures.append(f"UPF: {len(wrong) - 5} more instances in the wrong domain")
    counts = Counter(membership.values())
    report.append(f"UPF: {counts[top]} instances in {top} ({domain_power[top]}), {counts[switched]} in {switched} "
                  f"({domain_power[switched]}), {len(wrong)} against the layout")

    # Isolation
    connections = Connections(netlist, args.masters)
    named = Counter()
    clamped_inputs = set()
    excluded = set()
    strategies = 0
    for words in commands:
        if words[0] != "set_isolation":
            continue
        found = options(words)
        if "-no_isolation" in found:
            excluded = {netlist_name(element) for value in found.get("-exclude_elements", []) for element in tcl_list(value)}
            continue
        strategies += 1
        label = found[""][0]
        try:
            value = int(found["-clamp_value"][0])
            sense = found["-isolation_sense"][0]
            enable = netlist_name(tcl_list(found["-isolation_signal"][0])[0])[0]
            applies = found["-applies_to"][0]
            supply = found["-isolation_supply"][0]
            elements = {netlist_name(element) for element in tcl_list(found["-elements"][0])}
            pairs = [tcl_list(pair) for pair in tcl_list(found["-instance"][0])]
        except (KeyError, IndexError, ValueError) as error:
            raise Unreadable(f"{path}: strategy {label} lacks {error}")
        if found["-domain"][0] != switched or sets[supply]["power"] != domain_power[top]:
            failures.append(f"UPF: {label} isolates {found['-domain'][0]} from {supply}")
        covered = set()
        for pair in pairs:
            clamp = netlist_name(pair[0])[0]
            named[clamp] += 1
            problems = []
            if clamp not in netlist.instances:
                failures.append(f"UPF: {label} names {clamp}, which is not in the netlist")
                continue
            cell = netlist.instances[clamp][0]
            if membership[clamp] != top:
                problems.append(f"lies in {membership[clamp]}")
            if (cell.startswith("AND2"), cell.startswith("OR2")) != (value == 0, value == 1):
                problems.append(f"is {cell} for clamp value {value}")
            if sense != ("low" if value == 0 else "high"):
                problems.append(f"sense {sense} for clamp value {value}")
            if connections.net(clamp, "B") != enable:
                problems.append(f"B is on {connections.net(clamp, 'B')}, not the strategy's {enable}")
            source, inversions = connections.source(connections.net(clamp, "B"))
            if source != (ENABLE_GATE, "Y") or inversions % 2 != (1 if sense == "low" else 0):
                problems.append(f"enable comes from {source} through {inversions} inversions")
            if applies == "outputs":
                driver = connections.driver(connections.net(clamp, "A"))
                if driver not in elements or membership.get(driver[0]) != switched:
                    problems.append(f"A is driven by {driver}, which the strategy does not name in {switched}")
                covered.add(driver)
            else:
                loads = {load for load in connections.loads[connections.net(clamp, "Y")] if membership[load[0]] == switched}
                if not loads or not loads <= elements:
                    problems.append(f"drives {sorted(loads)} in {switched}, not the strategy's elements")
                covered |= loads
                clamped_inputs |= loads
            for problem in problems:
                failures.append(f"UPF: {label} clamp {clamp} {problem}")
        if elements - covered:
            failures.append(f"UPF: {label} names elements without a clamp: {sorted(elements - covered)[:3]}")

    clamps = {name for name in netlist.instances if CLAMP.fullmatch(name)}
    for clamp in sorted(clamps - set(named)):
        failures.append(f"UPF: clamp {clamp} is named in no strategy")
    for clamp, count in named.items():
        if count > 1:
            failures.append(f"UPF: clamp {clamp} is named in {count} strategies")
    if clamped_inputs and excluded != clamped_inputs:
        failures.append(f"UPF: the inputs left without isolation exclude {sorted(excluded)}, not the clamped {sorted(clamped_inputs)}")

    # Every net from the switched domain into the always-on one or to a port must meet a named clamp on A.
    crossings = 0
    for net, drivers in connections.drivers.items():
        if not any(membership[name] == switched for name, _ in drivers):
            continue
        for load, pin in connections.loads.get(net, []):
            if membership[load] == top:
                crossings += 1
                if not (load in named and pin == "A"):
                    failures.append(f"UPF: {net} crosses from {switched} into {load}/{pin} without a named clamp")
        if net in netlist.port_bits:
            crossings += 1
            failures.append(f"UPF: output port {net} is driven from {switched}")
    report.append(f"UPF: {len(named)} clamps named in {strategies} strategies, {len(clamps)} clamp cells in the netlist, "
                  f"{crossings} crossings out of {switched}")

    # Port attributes
    attributes = {}
    for words in commands:
        if words[0] != "set_port_attributes":
            continue
        found = options(words)
        for flag in ("-driver_supply", "-receiver_supply"):
            if flag in found:
                for port in tcl_list(found.get("-ports", [""])[0]):
                    bits = [bit for bit in netlist.port_bits if bit == port or bit.startswith(port + "[")]
                    for bit in bits:
                        attributes[bit] = (flag, sets[found[flag][0]]["power"])
    mismatched = []
    for bit, direction in sorted(netlist.port_bits.items()):
        supply, reason = ports[bit]
        wanted = None if reason == "no cell" else ("-driver_supply" if direction == "output" else "-receiver_supply", supply)
        if attributes.get(bit) != wanted:
            mismatched.append(f"UPF: port {bit} has {attributes.get(bit)}, the layout gives {wanted}")
    failures.extend(mismatched[:10])
    if len(mismatched) > 10:
        failures.append(f"UPF: {len(mismatched) - 10} more ports with other supplies than the layout's")
    report.append(f"UPF: {len(attributes)} port bits with a driver or receiver supply, {len(mismatched)} against the layout")

    # Names in the power states
    objects = set(sets) | set(domains)
    for words in commands:
        if words[0] != "add_power_state":
            continue
        for word in words[2:]:
            for expression in re.findall(r"-logic_expr \{([^}]*)\}", word):
                for token in re.findall(r"\\\S+|[A-Za-z_]\w*", expression):
                    name = token.lstrip("\\")
                    if name in objects or re.fullmatch(r"[A-Z_]+", name):
                        continue
                    if name not in connections.drivers:
                        failures.append(f"UPF: power state of {words[1]} reads {name}, which no cell drives")
                    elif name not in (connections.net(ENABLE_GATE, "A"), connections.net(ENABLE_GATE, "B")):
                        failures.append(f"UPF: power state of {words[1]} reads {name}, which is no input of {ENABLE_GATE}")
    return membership


class Connections:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            master = masters.get(cell)
            if master is None:
                raise Unreadable(f"no LEF gives the pins of {cell}")
            for pin, nets in pins.items():
                bits = [pin] if pin in master else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    if bit not in master:
                        raise Unreadable(f"{cell} has no pin {bit}")
                    if master[bit]["use"] in ("POWER", "GROUND"):
                        continue
                    (self.drivers if master[bit]["direction"] == "OUTPUT" else self.loads)[net].append((name, bit))

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def source(self, net):
        inversions = 0
        for _ in range(16):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            cell = self.netlist.instances[driver[0]][0]
            if not BUFFERS.match(cell):
                return driver, inversions
            inversions += cell.startswith(("INV", "CKINV"))
            net = self.net(driver[0], "A")
        return None, inversions


# POWER AND GROUND NETLIST

def check_pg_netlist(args, layout, netlist, report, failures):
    path = args.views / f"{TOP}_pg.v"
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    pg = Netlist(path)
    for supply in SUPPLIES:
        if pg.port_bits.get(supply) != "inout":
            failures.append(f"PG netlist: {supply} is {pg.port_bits.get(supply, 'no port')}, not an inout port")
    signal_ports = {bit: direction for bit, direction in pg.port_bits.items() if bit not in SUPPLIES}
    if signal_ports != netlist.port_bits:
        failures.append("PG netlist: its signal ports differ from the final netlist's")
    if set(pg.instances) != set(layout["components"]):
        difference = sorted(set(pg.instances) ^ set(layout["components"]))
        failures.append(f"PG netlist: {len(difference)} instances differ from the DEF, first {difference[0]}")
    ties = Counter()
    wrong = []
    signal_changes = 0
    for name, (cell, pins) in pg.instances.items():
        if name not in layout["components"]:
            continue
        master = layout["components"][name][0]
        if cell != master:
            wrong.append(f"{name} is {cell} in the PG netlist and {master} in the DEF")
            continue
        supply = supply_pins(args.masters, master)
        for pin in supply:
            tied = pins.get(pin, [None])
            if tied != [tie(layout, name, pin)]:
                wrong.append(f"{name} ({master}) {pin} is tied to {tied[0]} in the PG netlist, {tie(layout, name, pin)} in the DEF")
            else:
                ties[tied[0]] += 1
        signals = {pin: nets for pin, nets in pins.items() if pin not in supply}
        if name in netlist.instances and signals != netlist.instances[name][1]:
            signal_changes += 1
    for line in wrong[:10]:
        failures.append(f"PG netlist: {line}")
    if len(wrong) > 10:
        failures.append(f"PG netlist: {len(wrong) - 10} more supply pins tied otherwise than in the DEF")
    if signal_changes:
        failures.append(f"PG netlist: {signal_changes} instances have other signal connections than the final netlist")
    macros = sum(1 for name, (master, _, _) in layout["components"].items() if master.startswith("fake"))
    report.append(f"PG netlist: {len(pg.instances)} instances ({macros} macros), supply pins tied as in the DEF: "
                  + ", ".join(f"{net} {ties[net]}" for net in SUPPLIES) + f", {len(wrong)} otherwise")


# LIBERTY

def liberty_supplies(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    voltages = {name: float(value) for name, value in re.findall(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.]+)\s*\)', text)}
    nominal = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    pg_pins = {}
    for name, body in re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        kind = re.search(r"pg_type\s*:\s*(\w+)", body)
        voltage = re.search(r'voltage_name\s*:\s*"?(\w+)"?', body)
        pg_pins[name] = (kind.group(1) if kind else None, voltage.group(1) if voltage else None)
    pins = {}
    bus = None
    current = {"power": None, "ground": None}
    depth = 0
    for line in text.splitlines():
        found = re.match(r'\s*(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if found:
            if found.group(1) == "bus":
                bus = {"depth": depth, "power": None, "ground": None}
            pins[found.group(2)] = {"power": None, "ground": None, "bus": bus if found.group(1) == "pin" else None}
            current = pins[found.group(2)]
            if found.group(1) == "bus":
                current = bus
        related = re.match(r'\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?\s*;', line)
        if related:
            current[related.group(1)] = related.group(2)
        depth += line.count("{") - line.count("}")
        if bus is not None and depth <= bus["depth"]:
            bus = None
    return voltages, float(nominal.group(1)) if nominal else None, pg_pins, pins


def check_liberty(args, ports, report, failures):
    for name in LIBERTIES:
        path = args.views / name
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        voltages, nominal, pg_pins, pins = liberty_supplies(path)
        problems = []
        for supply in SUPPLIES:
            wanted = 0.0 if supply == "VSS" else nominal
            if supply not in voltages or wanted is None or abs(voltages[supply] - wanted) > 1e-6:
                problems.append(f"voltage_map {supply} is {voltages.get(supply)}, not {wanted}")
            kind = "primary_ground" if supply == "VSS" else "primary_power"
            if pg_pins.get(supply) != (kind, supply):
                problems.append(f"pg_pin {supply} is {pg_pins.get(supply)}, not {kind}")
        counts = Counter()
        for port, (supply, _) in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None:
                problems.append(f"port {port} has no pin")
                continue
            inherited = pin["bus"] or {}
            power = pin["power"] or inherited.get("power")
            ground = pin["ground"] or inherited.get("ground")
            if (power, ground) != (supply, "VSS"):
                problems.append(f"{port} is related to {power} and {ground}, the layout gives {supply} and VSS")
            else:
                counts[power] += 1
        for problem in problems[:10]:
            failures.append(f"Liberty {name}: {problem}")
        if len(problems) > 10:
            failures.append(f"Liberty {name}: {len(problems) - 10} more findings")
        report.append(f"Liberty {name}: pg pins " + ", ".join(f"{supply} {pg_pins.get(supply, ('none',))[0]}" for supply in SUPPLIES)
                      + f" at {nominal} V; related power " + ", ".join(f"{net} {counts[net]}" for net in SUPPLIES[:2])
                      + f" of {len(ports)} ports, {len(problems)} findings")


# ABSTRACT

def lef_supply_pins(path, dbu):
    pins = {}
    origin = (0, 0)
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "ORIGIN" and pin is None:
                origin = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            elif words[0] == "PIN" and words[1] in SUPPLIES:
                pin = pins[words[1]] = {"direction": None, "use": None, "shapes": set()}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [round(float(value) * dbu) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                if len(values) != 4:
                    raise Unreadable(f"{path}: unread rectangle {line.strip()}")
                pin["shapes"].add((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
            elif pin is not None and words[0] in ("POLYGON", "PATH", "VIA"):
                raise Unreadable(f"{path}: {words[0]} in a supply pin is not read")
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in SUPPLIES:
                pin = None
    return pins, origin


def check_abstract(args, layout, report, failures):
    dbu = layout["dbu"]
    pins, origin = lef_supply_pins(args.views / f"{TOP}.lef", dbu)
    shift = (layout["die"][0] + origin[0], layout["die"][1] + origin[1])
    config = tomllib.loads(args.config.read_text())
    sources = config.get("power", {})
    for net in SUPPLIES:
        pin = pins.get(net)
        if pin is None:
            failures.append(f"LEF: no PIN {net}")
            continue
        wanted_use = layout["special_use"].get(net)
        if pin["direction"] != "INOUT" or pin["use"] != wanted_use:
            failures.append(f"LEF: {net} is DIRECTION {pin['direction']} USE {pin['use']}, not INOUT {wanted_use}")
        shapes = {(layer, (a + shift[0], b + shift[1], c + shift[0], d + shift[1])) for layer, (a, b, c, d) in pin["shapes"]}
        off_layer = {layer for layer, _ in shapes if layer != "M9"}
        drawn = {rect for layer, rect in shapes if layer == "M9"}
        wires = layout["wires"][net]
        straps = {rect for rect in wires if rect[3] - rect[1] > rect[2] - rect[0]}
        loose = [rect for rect in drawn if not any(w[0] <= rect[0] and w[1] <= rect[1] and w[2] >= rect[2] and w[3] >= rect[3] for w in wires)]
        missing = straps - drawn
        points = sources.get("sources", {}).get(net, [])
        unlanded = []
        for layer, x, y in points:
            px, py = round(x * dbu), round(y * dbu)
            if layer != "M9" or not any(a <= px <= c and b <= py <= d for a, b, c, d in drawn):
                unlanded.append((x, y))
        problems = []
        if off_layer:
            problems.append(f"shapes on {sorted(off_layer)}")
        if loose:
            problems.append(f"{len(loose)} shapes off the net's M9 wires, first {loose[0]}")
        if missing:
            problems.append(f"{len(missing)} M9 straps of the DEF are no pin shape, first {sorted(missing)[0]}")
        if not points:
            problems.append("no bump feed points in the sign-off configuration")
        if unlanded:
            problems.append(f"{len(unlanded)} bump feed points on no pin shape, first {unlanded[0]}")
        for problem in problems:
            failures.append(f"LEF: {net} {problem}")
        report.append(f"LEF: {net} INOUT {pin['use']}, {len(drawn)} M9 shapes for {len(straps)} straps and "
                      f"{len(wires) - len(straps)} other M9 wires of the DEF, {len(points)} bump feed points landed, "
                      f"{'ok' if not problems else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True, help=f"folder with the routed {TOP}.def and .v")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the bump feed points")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    started = time.time()
    report = [f"supply views {args.views} against the routed layout {args.layout}"]
    failures = []
    try:
        args.masters = lef_masters(platform_lefs(args.platform))
        layout = read_layout(args.layout / f"{TOP}.def")
        netlist = Netlist(args.layout / f"{TOP}.v")
        power = layout_supplies(layout, args.masters, report, failures)
        ports = port_supplies(layout, args.masters, power, "VDD_AO")
        if set(ports) != set(netlist.port_bits):
            raise Unreadable("the DEF's signal pins and the netlist's ports differ")
        table = Counter((netlist.port_bits[port], supply, reason) for port, (supply, reason) in ports.items())
        for (direction, supply, reason), count in sorted(table.items()):
            report.append(f"layout: {count} {direction} ports on {supply} ({reason})")
        for check in (lambda: check_upf(args, layout, netlist, power, ports, report, failures),
                      lambda: check_pg_netlist(args, layout, netlist, report, failures),
                      lambda: check_liberty(args, ports, report, failures),
                      lambda: check_abstract(args, layout, report, failures)):
            try:
                check()
            except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
                report.append(f"ERROR {error}")
                failures.append(f"could not finish: {error}")
    except (Unreadable, OSError, KeyError, ValueError) as error:
        report.append(f"ERROR {error}")
        failures.append(f"could not finish: {error}")

    summary = f"{'FAIL' if failures else 'PASS'} supply views: {len(failures)} failures, {time.time() - started:.0f} s"
    report.append("")
    report.extend(f"FAIL  {failure}" for failure in failures)
    report.append(summary)
    (args.out / "supply_views.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
