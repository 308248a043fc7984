#!/usr/bin/env python3
"""Plan a functional ECO on a routed layout from the synthesis of the changed RTL.

Synthesis of the changed RTL restructures unchanged logic too, so gate names and structure
can't tell what changed. Nets are matched by their values under random patterns instead,
and the equivalence check of the finished layout proves the result.
"""
import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from layout_db import read_def  # noqa: E402

sys.setrecursionlimit(100000)

AUTO_NAME = re.compile(r"\._\d+_$|^_\d+_$")
CONSTANT = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}


# LIBRARIES
def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions.setdefault((cell, pin), match.group(1))
                continue
            if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                sequential.add(cell)
            if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                sequential.add(cell)
            if cell and re.match(r"\s*memory\s*\(", line):
                sequential.add(cell)
    return directions, functions, sequential


def function_of(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"(x\d+|xp\d+)(_\w+)?$", "", base)


def compile_function(text):
    """A Liberty function as Python over integers that hold one bit per random pattern."""
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# NETLISTS
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    header, body = text.split(");", 1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
        for name in re.split(r"[,\s]+", names.strip()):
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{plain(name)}[{bit}]"] = direction
            else:
                ports[plain(name)] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    if not instances:
        raise SystemExit(f"no instances read from {path}")
    return ports, instances


class Design:
    def __init__(self, path, library, kept_names, named_leaves=True):
        directions, functions, sequential = library
        self.named_leaves = named_leaves
        self.ports, self.instances = read_netlist(path)
        # Fill, taps and end caps carry no signal.
        self.instances = {name: value for name, value in self.instances.items()
                          if not re.match(r"(FILLER|TAPCELL|DECAP)", value[0])}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            if cell not in directions:
                raise SystemExit(f"{path}: no Liberty view of {cell}")
            for pin, net in connections.items():
                direction = directions[cell].get(pin.split("[")[0])
                if direction is None:
                    raise SystemExit(f"{path}: {cell} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.kept_names = kept_names
        self.values = {}

    def is_leaf(self, name):
        cell = self.instances[name][0]
        if cell in self.sequential or cell.startswith("fake") or name in self.kept_names:
            return True
        return self.named_leaves and not AUTO_NAME.search(name)

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[cell][pin.split("[")[0]] != "output")

    def direction(self, name, pin):
        return self.directions[self.instances[name][0]][pin.split("[")[0]]


class Patterns:
    """Random values on registers, ports and kept cells, the same name giving the same value
    in every netlist, and the value of each net computed from its cone."""

    # Control logic waits for many signals to be idle at once, which uniform patterns
    # seldom give, so some blocks of patterns lean towards 0 or 1. Each entry is the number
    # of uniform words that are ANDed (negative: ORed) into one block.
    BLOCKS = (1, 4, -4, 2, -2, 3, -3)

    def __init__(self, block_width):
        self.block_width = block_width
        self.width = block_width * len(self.BLOCKS)
        self.mask = (1 << self.width) - 1
        self.compiled = {}

    def random(self, key):
        seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
        source = random.Random(seed)
        value = 0
        for index, words in enumerate(self.BLOCKS):
            block = source.getrandbits(self.block_width)
            for _ in range(abs(words) - 1):
                if words > 0:
                    block &= source.getrandbits(self.block_width)
                else:
                    block |= source.getrandbits(self.block_width)
            value |= block << (index * self.block_width)
        return value

    def value(self, design, net):
        if net in design.values:
            return design.values[net]
        if net in CONSTANT:
            result = self.mask if CONSTANT[net] else 0
        elif net not in design.driver:
            if design.ports.get(net) != "input":
                raise SystemExit(f"net {net} has no driver")
            result = self.random(("port", net))
        else:
            name, pin = design.driver[net]
            cell = design.instances[name][0]
            if design.is_leaf(name):
                result = self.random(("leaf", name, pin))
            else:
                if (cell, pin) not in self.compiled:
                    if (cell, pin) not in design.functions:
                        raise SystemExit(f"{cell}.{pin} has no function")
                    self.compiled[(cell, pin)] = compile_function(design.functions[(cell, pin)])
                names, code = self.compiled[(cell, pin)]
                connections = design.instances[name][1]
                scope = {"MASK": self.mask}
                for input_pin in names:
                    if input_pin not in connections:
                        raise SystemExit(f"{name}.{input_pin} is not connected")
                    scope[input_pin] = self.value(design, connections[input_pin])
                result = eval(code, {"__builtins__": {}}, scope)
        design.values[net] = result
        return result


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the frozen layout")
    parser.add_argument("--chains", required=True, help="scan chain file of the frozen layout")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=2048, help="random patterns in each block")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.libs)
    directions, functions, sequential = library
    old = Design(args.old, library, set())
    kept = {name for name in old.instances if old.is_leaf(name)}
    new = Design(args.new, library, kept)
    # Buffers and repairs of the layout have names of their own, so there only the frozen
    # netlist's leaves count as leaves.
    layout = Design(args.layout, library, kept, named_leaves=False)
    components, _, region = read_def(args.def_path)
    patterns = Patterns(args.patterns)

    def endpoints(design):
        found = {}
        for name in design.instances:
            if design.is_leaf(name):
                for pin, net in design.inputs(name):
                    found[(name, pin)] = net
        for port, direction in design.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    # CHANGED PINS
    # Synthesis of the changed RTL restructures unchanged logic too, so cones are compared by
    # their values under random patterns, with the layout as the reference. The equivalence
    # check of the finished layout proves the result.
    new_ends = endpoints(new)
    layout_ends = endpoints(layout)
    changed = []
    scan_ends = re.compile(r"^(scan_out\[\d+\]|u_iso\.u_scan_out\..*)$")
    for end, net in sorted(new_ends.items()):
        # The chains' ends are stitched in the layout and tied low in synthesis.
        if scan_ends.match(end[1] if end[0] == "port" else end[0]):
            continue
        if end[0] != "port" and end[0] not in layout.instances:
            changed.append(end)
            continue
        if end not in layout_ends:
            raise SystemExit(f"{end[0]}/{end[1]} has no counterpart in the layout")
        if patterns.value(new, net) != patterns.value(layout, layout_ends[end]):
            changed.append(end)
    new_leaves = sorted(name for name in new.instances if new.is_leaf(name) and name not in layout.instances)
    gone_leaves = sorted(name for name in old.instances if old.is_leaf(name) and name not in new.instances)
    if gone_leaves:
        raise SystemExit(f"registers or kept cells removed by the change are not handled: {gone_leaves[:5]}")

    # Every net of the layout by its value. Constant values are left out, because a rare
    # function can read constant under the patterns.
    known = defaultdict(list)
    for net in list(layout.driver) + [port for port, d in layout.ports.items() if d == "input"]:
        value = patterns.value(layout, net)
        if value in (0, patterns.mask):
            continue
        known[value].append(net)

    # DOMAINS
    # A net of equal value may come from the other domain, such as a copy of a shell signal
    # inside the core. An always-on cell takes only nets that the strip or a port drives, or
    # it would lose its input with the rail.
    x_low, y_low, x_high, y_high = region

    def domain_of_cell(name):
        return "switched" if name.startswith("u_core.") else "always_on"

    def domain_of_net(net):
        if net not in layout.driver:
            return "port"
        master, x, y = components[layout.driver[net][0]]
        return "always_on" if x_low <= x < x_high and y_low <= y < y_high else "switched"

    def usable(net, domain):
        return domain == "switched" or domain_of_net(net) in ("always_on", "port")

    created = {}      # new instance -> (cell, {pin: layout net})
    resolved = {}

    def resolve(net, domain):
        if (net, domain) in resolved:
            return resolved[(net, domain)]
        value = patterns.value(new, net)
        result = None
        if net in CONSTANT:
            raise SystemExit(f"constant {net} in a changed cone: not handled")
        if not (net in new.driver and new.driver[net][0] in new_leaves):
            for candidate in known.get(value, []):
                if usable(candidate, domain):
                    result = candidate
                    break
        if result is None:
            if net not in new.driver:
                raise SystemExit(f"no layout net for {net}")
            name, pin = new.driver[net]
            if name in layout.instances and new.is_leaf(name):
                result = layout.instances[name][1][pin]
                if not usable(result, domain):
                    raise SystemExit(f"{name} feeds the always-on domain from the switched one")
            elif function_of(new.instances[name][0]) in TRANSPARENT and not new.is_leaf(name):
                result = resolve(new.inputs(name)[0][1], domain)
            else:
                result = f"eco_{net}"
                resolved[(net, domain)] = result
                if name not in created:
                    created[name] = (new.instances[name][0], {})
                created[name][1][pin] = result
                if domain_of_cell(name) != domain and domain == "always_on":
                    raise SystemExit(f"{name} of the switched domain would feed the always-on domain")
                if not new.is_leaf(name):
                    for input_pin, input_net in new.inputs(name):
                        created[name][1][input_pin] = resolve(input_net, domain_of_cell(name))
        resolved[(net, domain)] = result
        return result

    reconnect = []    # (instance, pin, layout net)
    for end in changed:
        name, pin = end
        if name == "port":
            raise SystemExit(f"output port {pin} changed: not handled")
        if name in new_leaves:
            continue
        reconnect.append((name, pin, resolve(new_ends[end], domain_of_cell(name))))

    # NEW REGISTERS AND KEPT CELLS
    # A new flop takes the clock net and scan enable of a register of its module on the
    # same clock, and joins that register's chain just ahead of it.
    chains = []
    chain_of = {}
    current = None
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = {"head": fields, "members": []}
            chains.append(current)
        else:
            current["members"].append(fields[2])
            chain_of[fields[2]] = current

    def module(name):
        return name.rsplit(".", 1)[0]

    flops = []
    for name in new_leaves:
        cell, connections = new.instances[name]
        if cell not in sequential or "CLK" not in connections:
            raise SystemExit(f"new leaf {name} ({cell}) is not a flop: not handled")
        clock = connections["CLK"]
        siblings = [other for other, (_, pins) in new.instances.items()
                    if other != name and pins.get("CLK") == clock and other in layout.instances
                    and other in chain_of and new.instances[other][0] in sequential
                    and other not in {pair[1] for pair in flops}
                    and chain_of[other]["head"][3] == domain_of_cell(name)]
        if not siblings:
            raise SystemExit(f"no register on the clock of {name}")
        siblings.sort(key=lambda other: (module(other) != module(name), -len(os.path.commonprefix([other, name])), other))
        sibling = siblings[0]
        pins = {"CLK": layout.instances[sibling][1]["CLK"],
                "SE": layout.instances[sibling][1]["SE"],
                "SI": layout.instances[sibling][1]["SI"],
                "QN": f"eco_{connections['QN']}"}
        pins["D"] = resolve(connections["D"], domain_of_cell(name))
        twin = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_([A-Z]+)$", cell)
        if not twin:
            raise SystemExit(f"new flop {name} is a {cell}, which has no scan twin here")
        created[name] = (f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}", pins)
        flops.append((name, sibling))
        reconnect.append((sibling, "SI", pins["QN"]))
        chain = chain_of[sibling]
        chain["members"].insert(chain["members"].index(sibling), name)
        chain_of[name] = chain

    # DEAD CELLS
    # Gates of the layout that fed a changed pin and now drive nothing are removed.
    fanout = defaultdict(set)
    for net, loads in layout.loads.items():
        for load in loads:
            fanout[net].add(load)
    for name, pin, net in reconnect:
        old_net = layout.instances[name][1].get(pin)
        if old_net is not None:
            fanout[old_net].discard((name, pin))
        fanout[net].add((name, pin))
    for name, (cell, pins) in created.items():
        for pin, net in pins.items():
            if directions[cell].get(pin.split("[")[0]) != "output":
                fanout[net].add((name, pin))
    removed = []
    frontier = [layout.instances[name][1][pin] for name, pin, _ in reconnect if layout.instances[name][1].get(pin)]
    while frontier:
        net = frontier.pop()
        if net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if name in removed or layout.is_leaf(name):
            continue
        cell, connections = layout.instances[name]
        outputs = [n for p, n in connections.items() if directions[cell][p.split("[")[0]] == "output"]
        if any(fanout[n] or n in layout.ports for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in layout.inputs(name):
            fanout[input_net].discard((name, pin))
            frontier.append(input_net)
    dead_nets = sorted({n for name in removed for p, n in layout.instances[name][1].items()
                        if not fanout[n] and n not in layout.ports and n not in CONSTANT})

    # PLACES
    # Each new cell starts at the mean place of the cells that it connects to, new cells
    # by rounds, and the legalizer moves it to the nearest free site of its region.
    places = {}
    users = defaultdict(list)
    for net, loads in fanout.items():
        for name, _ in loads:
            users[net].append(name)
    for net, (name, _) in layout.driver.items():
        users[net].append(name)
    for name, (cell, pins) in created.items():
        for net in pins.values():
            users[net].append(name)
    for _ in range(10):
        for name, (cell, pins) in created.items():
            points = []
            for net in pins.values():
                for other in users[net]:
                    if other == name:
                        continue
                    if other in components:
                        points.append(components[other][1:])
                    elif other in places:
                        points.append(places[other])
            if points:
                places[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = [name for name in created if name not in places]
    if unplaced:
        raise SystemExit(f"no place found for {unplaced}")

    # A copied gate's name from the new synthesis can belong to another gate of the layout,
    # so copies get an eco_ prefix in their module. New flops keep their register names.
    names = {}
    for name in created:
        if name in new_leaves:
            names[name] = name
        else:
            module_name, _, leaf = name.rpartition(".")
            names[name] = f"{module_name}.eco{leaf}" if module_name else f"eco{leaf}"
            if names[name] in layout.instances:
                raise SystemExit(f"{names[name]} is taken in the layout")
    created = {names[name]: value for name, value in created.items()}
    places = {names[name]: value for name, value in places.items()}

    # TCL EDITS
    def tcl(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = ["set block [ord::get_db_block]",
             "proc eco_net {block name} {",
             "    set net [$block findNet $name]",
             "    if {$net eq \"NULL\"} {",
             "        set net [odb::dbNet_create $block $name]",
             "    }",
             "    return $net",
             "}"]
    for name, (cell, pins) in sorted(created.items()):
        lines.append(f"set inst [odb::dbInst_create $block [$::db findMaster {cell}] {tcl(name)}]")
        lines.append(f"$inst setLocation {places[name][0]} {places[name][1]}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"lappend ::eco_cells {tcl(name)}")
        lines.append(f"dict set ::eco_domains {tcl(name)} {domain_of_cell(name)}")
    for name, (cell, pins) in sorted(created.items()):
        for pin, net in sorted(pins.items()):
            if net in CONSTANT:
                raise SystemExit(f"constant on {name}.{pin}: not handled")
            lines.append(f"[[$block findInst {tcl(name)}] findITerm {pin}] connect [eco_net $block {tcl(net)}]")
    # A kept cell, such as a clock gate, is released for the reconnection and kept again.
    for name, pin, net in reconnect:
        lines.append(f"set inst [$block findInst {tcl(name)}]")
        lines.append("set kept [$inst isDoNotTouch]")
        lines.append("$inst setDoNotTouch 0")
        lines.append(f"set iterm [$inst findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net $block {tcl(net)}]")
        lines.append("$inst setDoNotTouch $kept")
        lines.append(f"lappend ::eco_pins {tcl(name + '/' + pin)}")
    touched = set()
    for name, pin, net in reconnect:
        touched.add(net)
        if layout.instances[name][1].get(pin):
            touched.add(layout.instances[name][1][pin])
    for name, (cell, pins) in created.items():
        touched.update(pins.values())
    for name in removed:
        touched.update(layout.instances[name][1].values())
    touched -= set(CONSTANT)
    for net in sorted(touched):
        lines.append(f"lappend ::eco_nets {tcl(net)}")
    for name in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(name)}]")
    for net in dead_nets:
        lines.append(f"set net [$block findNet {tcl(net)}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
        lines.append("    odb::dbNet_destroy $net")
        lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as stream:
        for chain in chains:
            head = chain["head"]
            length = len(chain["members"])
            stream.write(f"chain {head[1]} {head[2]} {head[3]} length {length} inverting {length % 2}\n")
            for position, name in enumerate(chain["members"]):
                stream.write(f"{position} {position % 2} {name}\n")

    with open(args.report, "w") as stream:
        stream.write(f"changed pins {len(changed)}\n")
        for end in changed:
            stream.write(f"  changed {end[0]}/{end[1]}\n")
        stream.write(f"new flops {len(flops)}\n")
        for name, sibling in flops:
            stream.write(f"  flop {name} joins the chain of {sibling}, ahead of it\n")
        stream.write(f"new cells {len(created)}\n")
        for name, (cell, pins) in sorted(created.items()):
            stream.write(f"  add {cell} {name} at {places[name][0] / 1000:.3f} {places[name][1] / 1000:.3f}\n")
        stream.write(f"pins reconnected {len(reconnect)}\n")
        for name, pin, net in reconnect:
            stream.write(f"  connect {name}/{pin} to {net}\n")
        stream.write(f"cells removed {len(removed)}\n")
        for name in removed:
            stream.write(f"  remove {layout.instances[name][0]} {name}\n")
        stream.write(f"nets removed {len(dead_nets)}\n")
        stream.write(f"nets touched {len(touched)}\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
