#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_db import Netlist
from supply_data import Unreadable, lef_masters, options, platform_lefs, read_upf, tcl_list, upf_name, upf_pin

TOP = "bop_engine"
# The isolation request of the power controller, as the RTL's UPF names it, is the input of the
# clamp enable gate that comes from a register. The other input is NOT scan_mode.
REQUEST = "u_power/iso"
ENABLE_GATE = "u_iso.u_clamp_and"
BUFFERS = re.compile(r"(BUF|HB\dx|INV|CKINV)")


# LAYOUT

def read_layout(path):
    """Every component and its master, and the members of each group, from the routed DEF."""
    components = {}
    groups = {}
    section = None
    group = None
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("GROUPS "):
                section = "groups"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    components[found.group(1).replace("\\", "")] = found.group(2)
            elif section == "groups":
                words = line.replace(";", " ").split()
                if words and words[0] == "-":
                    group = groups.setdefault(words[1], set())
                    words = words[2:]
                for word in words:
                    if word.startswith("+"):
                        break
                    group.add(word.replace("\\", ""))
    if not components:
        raise Unreadable(f"{path}: no COMPONENTS")
    return components, groups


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
                # A bus pin lists its nets from the highest bit down.
                bits = [pin] if pin in master else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    if bit not in master:
                        raise Unreadable(f"{cell} has no pin {bit} in its LEF")
                    if master[bit]["use"] in ("POWER", "GROUND"):
                        continue
                    (self.drivers if master[bit]["direction"] == "OUTPUT" else self.loads)[net].append((name, bit))

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            raise Unreadable(f"{instance}/{pin} is not joined to one net")
        return nets[0]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None, None
        return found[0]

    def source(self, net, limit=16):
        """First driver behind buffers and inverters, with the number of inversions on the way."""
        inversions = 0
        for _ in range(limit):
            name, pin = self.driver(net)
            if name is None:
                return net, None, inversions
            cell = self.netlist.instances[name][0]
            if not BUFFERS.match(cell):
                return net, (name, pin), inversions
            if cell.startswith(("INV", "CKINV")):
                inversions += 1
            net = self.net(name, "A")
        raise Unreadable(f"no driver within {limit} buffers of {net}")


# DOMAINS

def domain_members(commands, components, groups):
    domains = {}
    top = None
    for words in commands:
        if words[0] != "create_power_domain":
            continue
        found = options(words)
        elements = [element for value in found.get("-elements", []) for element in tcl_list(value)]
        supplies = dict(tcl_list(value) for value in found.get("-supply", []))
        domains[found[""][0]] = {"elements": elements, "primary": supplies.get("primary"),
                                 "isolation": supplies.get("default_isolation")}
        if "." in elements:
            top = found[""][0]
    others = [name for name in domains if name != top]
    if top is None or len(others) != 1:
        raise Unreadable("the UPF must have a top domain on '.' and exactly one other domain")
    if set(groups) != {top}:
        raise Unreadable(f"the layout's groups {sorted(groups)} are not the top domain {top}")
    switched = others[0]
    members = {name: (top if name in groups[top] else switched) for name in components}
    stray = groups[top] - set(components)
    if stray:
        raise Unreadable(f"group {top} names {len(stray)} cells that are no component, first {sorted(stray)[0]}")

    # An instance below an element of the switched domain in the RTL must lie outside the strip.
    for element in domains[switched]["elements"]:
        prefix = element.replace("/", ".") + "."
        wrong = [name for name, domain in members.items() if name.startswith(prefix) and domain != switched]
        if wrong:
            raise Unreadable(f"{len(wrong)} cells of {element} lie in {top}, first {wrong[0]}")
    return domains, top, switched, members


def supply_nets(commands):
    nets = {}
    for words in commands:
        if words[0] == "create_supply_set":
            functions = dict(tcl_list(value) for value in options(words).get("-function", []))
            nets[words[1]] = functions
    return nets


# PORTS

def port_supplies(connections, members, top):
    supplies = {}
    reasons = {}
    for bit, direction in connections.netlist.port_bits.items():
        cells = connections.loads.get(bit, []) if direction == "input" else connections.drivers.get(bit, [])
        domains = {members[name] for name, _ in cells}
        if len(domains) > 1:
            raise Unreadable(f"port {bit} reaches cells of {' and '.join(sorted(domains))}")
        if domains:
            supplies[bit] = domains.pop()
            reasons[bit] = "receivers" if direction == "input" else "driver"
        else:
            supplies[bit] = top
            reasons[bit] = "no cell"
    return supplies, reasons


def port_attributes(connections, supplies, sets):
    """Driver supply of every output and receiver supply of every input with a cell behind it,
    a whole bus where its bits agree."""
    buses = defaultdict(dict)
    for bit, direction in connections.netlist.port_bits.items():
        if bit not in connections.loads and bit not in connections.drivers:
            continue
        flag = "-driver_supply" if direction == "output" else "-receiver_supply"
        base = bit.split("[")[0]
        buses[base][bit] = (flag, sets[supplies[bit]])
    groups = defaultdict(list)
    for base, bits in sorted(buses.items()):
        kinds = set(bits.values())
        whole = all(f"{base}[" in bit or bit == base for bit in bits) and len(kinds) == 1
        width = sum(1 for bit in connections.netlist.port_bits if bit.split("[")[0] == base)
        if whole and len(bits) == width:
            groups[kinds.pop()].append(base)
        else:
            for bit, kind in sorted(bits.items(), key=lambda item: port_order(item[0])):
                groups[kind].append("{" + bit + "}")
    return ["set_port_attributes -ports {" + " ".join(names) + f"}} {flag} {supply}"
            for (flag, supply), names in sorted(groups.items())]


def port_order(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


# ISOLATION

def isolation_request(connections):
    gate = connections.netlist.instances.get(ENABLE_GATE)
    if gate is None:
        raise Unreadable(f"{ENABLE_GATE} is missing")
    for pin in ("A", "B"):
        net = connections.net(ENABLE_GATE, pin)
        _, source, _ = connections.source(net)
        if source is not None:
            return net
    raise Unreadable(f"neither input of {ENABLE_GATE} comes from a register")


def flat_isolation(words, connections, members, switched, ports):
    found = options(words)
    name = found[""][0]
    applies = found["-applies_to"][0]
    pairs = [tcl_list(pair) for value in found["-instance"] for pair in tcl_list(value)]
    groups = defaultdict(list)
    for pair in pairs:
        if len(pair) != 2:
            raise Unreadable(f"{name}: -instance pair {pair} is not a cell and a port")
        clamp = pair[0].replace("/", ".")
        if clamp not in connections.netlist.instances:
            raise Unreadable(f"{name}: clamp {clamp} is not in the netlist")
        if members[clamp] == switched:
            raise Unreadable(f"{name}: clamp {clamp} lies in {switched}")
        enable = connections.net(clamp, "B")
        if applies == "outputs":
            driver = connections.driver(connections.net(clamp, "A"))
            if driver[0] is None or members[driver[0]] != switched:
                raise Unreadable(f"{name}: {clamp}/A is not driven from {switched}")
            pins = [driver]
        else:
            pins = [load for load in connections.loads.get(connections.net(clamp, "Y"), []) if members[load[0]] == switched]
            if not pins:
                raise Unreadable(f"{name}: {clamp} drives no cell of {switched}")
        ports[pair[1]] = ports.get(pair[1], []) + pins
        groups[enable].append((clamp, pins))

    strategies = []
    for index, (enable, clamps) in enumerate(sorted(groups.items())):
        label = name if len(groups) == 1 else f"{name}_{index}"
        elements = [upf_pin(*pin) for _, pins in clamps for pin in pins]
        instances = [f"{{{upf_name(clamp)} {upf_pin(*pins[0])}}}" for clamp, pins in clamps]
        strategies.append((label, len(clamps), enable, found, elements, instances))
    return strategies


def write_isolation(lines, label, enable, found, elements, instances):
    lines.append(f"set_isolation {label} -domain {found['-domain'][0]} -applies_to {found['-applies_to'][0]} \\")
    lines.append(f"    -clamp_value {found['-clamp_value'][0]} -isolation_signal {upf_name(enable)} "
                 f"-isolation_sense {found['-isolation_sense'][0]} \\")
    lines.append(f"    -isolation_supply {found['-isolation_supply'][0]} -location {found['-location'][0]} \\")
    lines.append("    -elements {" + " ".join(elements) + "} \\")
    lines.append("    -instance {" + " ".join(instances) + "}")
    lines.append("")


def braced(text):
    return text if re.fullmatch(r"[-\w.]+", text) else "{" + text + "}"


def plain_command(words):
    return " ".join(braced(word) for word in words)


# UPF

def write_upf(args, commands, connections, domains, top, switched, members, supplies):
    sets = {name: domain["primary"] for name, domain in domains.items()}
    request = isolation_request(connections)
    ports = {}
    lines = []
    counts = Counter(members.values())
    clamps = 0
    strategies = 0
    for words in commands:
        command = words[0]
        found = options(words)
        if command == "create_power_domain" and found[""][0] == switched:
            supply_options = " ".join(f"-supply {braced(value)}" for value in found.get("-supply", []))
            lines.append(f"create_power_domain {switched} {supply_options} -elements {{")
            for name in sorted(name for name, domain in members.items() if domain == switched):
                lines.append(f"    {upf_name(name)}")
            lines.append("}")
        elif command == "set_port_attributes":
            wanted = found.get("-driver_supply", [None])[0]
            applies = found.get("-applies_to", [None])[0]
            for bit, direction in connections.netlist.port_bits.items():
                if applies == "outputs" and direction == "output" and sets[supplies[bit]] != wanted:
                    raise Unreadable(f"the RTL's UPF gives {bit} the driver {wanted}, the layout {sets[supplies[bit]]}")
            lines.extend(port_attributes(connections, supplies, sets))
        elif command == "set_isolation" and "-instance" in found:
            for label, count, enable, options_found, elements, instances in flat_isolation(
                    words, connections, members, switched, ports):
                write_isolation(lines, label, enable, options_found, elements, instances)
                clamps += count
                strategies += 1
        elif command == "set_isolation" and "-no_isolation" in found:
            excluded = []
            for value in found.get("-exclude_elements", []):
                for element in tcl_list(value):
                    if element not in ports:
                        raise Unreadable(f"{words[1]}: {element} is no port that a strategy above isolates")
                    excluded += [upf_pin(*pin) for pin in ports[element]]
            lines.append(f"set_isolation {words[1]} -domain {found['-domain'][0]} -applies_to {found['-applies_to'][0]} "
                         f"-no_isolation -exclude_elements {{{' '.join(excluded)}}}")
        elif command == "add_power_state":
            text = plain_command(words)
            if REQUEST in text:
                text = text.replace(REQUEST, upf_name(request).strip("{}"))
            if re.search(r"\bu_\w+/", text):
                raise Unreadable(f"add_power_state names a signal of the RTL hierarchy: {text[:100]}")
            lines.append(text)
        else:
            lines.append(plain_command(words))
    Path(args.views / f"{TOP}.upf").write_text("\n".join(lines) + "\n")
    return counts, clamps, strategies, request


# LIBERTY

def add_related_supplies(path, supplies, nets, sets):
    text = path.read_text()
    text = re.sub(r"\n\s*related_(power|ground)_pin : \"[^\"]*\";", "", text)
    for pin in ("VDD_SW", "VDD_AO", "VSS"):
        if not re.search(rf'pg_pin\("{pin}"\)', text):
            raise Unreadable(f"{path}: no pg_pin {pin}")
    named = set()

    def insert(match):
        name = match.group(2)
        if name not in supplies:
            raise Unreadable(f"{path}: pin {name} is no port of the netlist")
        named.add(name)
        functions = nets[sets[supplies[name]]]
        indent = match.group(1)
        return (f'{match.group(0)}\n{indent}  related_power_pin : "{functions["power"]}";'
                f'\n{indent}  related_ground_pin : "{functions["ground"]}";')

    text = re.sub(r'(?m)^(\s*)pin\("([^"]+)"\) \{', insert, text)
    missing = set(supplies) - named
    if missing:
        raise Unreadable(f"{path}: {len(missing)} ports have no pin, first {sorted(missing)[0]}")
    path.write_text(text)
    return len(named)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True, help=f"folder with the routed {TOP}.def and .v")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views, with the Liberty files")
    parser.add_argument("--upf", type=Path, required=True, help="the RTL's UPF")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty views to give related supplies, in --views")
    args = parser.parse_args()

    try:
        components, groups = read_layout(args.layout / f"{TOP}.def")
        netlist = Netlist(args.layout / f"{TOP}.v")
        if set(netlist.instances) != set(components):
            extra = sorted(set(netlist.instances) ^ set(components))
            raise Unreadable(f"netlist and DEF differ in {len(extra)} instances, first {extra[0]}")
        connections = Connections(netlist, lef_masters(platform_lefs(args.platform)))
        commands = read_upf(args.upf)
        domains, top, switched, members = domain_members(commands, components, groups)
        nets = supply_nets(commands)
        sets = {name: domain["primary"] for name, domain in domains.items()}
        supplies, reasons = port_supplies(connections, members, top)
        counts, clamps, strategies, request = write_upf(args, commands, connections, domains, top, switched,
                                                        members, supplies)
        pins = {name: add_related_supplies(args.views / name, supplies, nets, sets) for name in args.libs}
    except (Unreadable, OSError, KeyError, IndexError) as error:
        sys.exit(f"supply views: {error}")

    report = [f"UPF {args.views / (TOP + '.upf')}: {counts[top]} instances in {top}, {counts[switched]} in {switched}, "
              f"{clamps} clamps in {strategies} strategies, isolation request on net {request}"]
    table = Counter((connections.netlist.port_bits[bit], nets[sets[domain]]["power"], reasons[bit])
                    for bit, domain in supplies.items())
    for (direction, power, reason), count in sorted(table.items()):
        report.append(f"ports  {direction:6} {power:6} {count:4}  by {reason}")
    for name, count in pins.items():
        report.append(f"Liberty {name}: related supplies on {count} pins")
    (args.views / "supplies.txt").write_text("\n".join(report) + "\n" + "\n".join(
        f"port {bit} {connections.netlist.port_bits[bit]} {nets[sets[domain]]['power']} {reasons[bit]}"
        for bit, domain in sorted(supplies.items())) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
