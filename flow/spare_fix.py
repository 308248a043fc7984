#!/usr/bin/env python3
"""Plan a metal-only fix on the spare base from the synthesis of the changed RTL.

The changed cones are found by comparing values under random patterns, as for the 1.1 ECO.
Each cone is then rebuilt from nets that the base already has, mapped onto the spare
masters by synthesis, and given free spares of its own domain, nearest first. No cell is
added, removed, moved or resized: only pins change nets.
"""
import argparse
import itertools
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from eco_cones import CONSTANT, Design, Patterns, compile_function, read_liberty, read_netlist  # noqa: E402
from layout_db import read_def  # noqa: E402

sys.setrecursionlimit(100000)

SPARE_MASTERS = ("INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AO21x1", "AO22x1", "OA21x2", "XOR2x2")
SPARE_FLOP = "SDFHx1"
MAX_SUPPORT = 10
CLOCK_GATE = re.compile(r"^ICG")


def rvt(master):
    return f"{master}_ASAP7_75t_R"


def popcount(value):
    return bin(value).count("1")


# SPARE LIBRARY
def write_spare_liberty(paths, out, masters=SPARE_MASTERS):
    """The slow-corner views of the spare gates alone, so that mapping uses nothing else."""
    wanted = {rvt(master) for master in masters}
    header = None
    cells = []
    for path in paths:
        text = Path(path).read_text()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if header is None and first:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        cells.append((match.group(1), text[match.start():index + 1]))
                        break
    found = {name for name, _ in cells}
    if found != wanted:
        raise SystemExit(f"spare masters missing from the libraries: {sorted(wanted - found)}")
    seen = set()
    body = []
    for name, text in cells:
        if name not in seen:
            seen.add(name)
            body.append(text)
    Path(out).write_text(header + "\n".join(body) + "\n}\n")


# LOGIC MINIMIZATION
def prime_cover(width, on_set, dc_set):
    """A small sum of products for a function of few inputs, by Quine-McCluskey."""
    if not on_set:
        return []
    terms = {(minterm, 0) for minterm in on_set | dc_set}
    primes = set()
    while terms:
        merged = set()
        used = set()
        by_mask = defaultdict(list)
        for value, mask in terms:
            by_mask[mask].append(value)
        for mask, values in by_mask.items():
            present = set(values)
            for value in values:
                for bit in range(width):
                    if mask >> bit & 1 or value >> bit & 1:
                        continue
                    other = value | 1 << bit
                    if other in present:
                        merged.add((value, mask | 1 << bit))
                        used.add((value, mask))
                        used.add((other, mask))
        primes |= terms - used
        terms = merged
    remaining = set(on_set)
    cover = []

    def covers(term, minterm):
        value, mask = term
        return (minterm & ~mask) == (value & ~mask)

    while remaining:
        best = max(sorted(primes), key=lambda term: (sum(covers(term, m) for m in remaining), popcount(term[1])))
        cover.append(best)
        remaining = {m for m in remaining if not covers(best, m)}
    return cover


def sop_verilog(name, inputs, cover):
    products = []
    for value, mask in cover:
        literals = []
        for bit, net in enumerate(inputs):
            if mask >> bit & 1:
                continue
            literals.append(net if value >> bit & 1 else f"~{net}")
        products.append(" & ".join(literals) if literals else "1'b1")
    expression = " | ".join(f"({product})" for product in products) if products else "1'b0"
    ports = ", ".join([f"input {net}" for net in inputs] + ["output y"])
    return f"module {name} ({ports});\n    assign y = {expression};\nendmodule\n"


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the base's RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed base")
    parser.add_argument("--chains", required=True, help="scan chain file of the base")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--map-command", required=True, help="synthesis run: LIBERTY TOP VERILOG OUT")
    parser.add_argument("--work", required=True, help="folder for the mapping runs")
    parser.add_argument("--patterns", type=int, default=2048, help="random patterns in each block")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="listing of the changed nets by class")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    library = read_liberty(args.libs)
    directions, functions, sequential = library
    # Synthesis names a register by its RTL name and the kind of flop that it inferred, which a
    # changed reset or enable term can change. Registers of the changed RTL take the base's
    # name where only that kind differs.
    layout_text = Path(args.layout).read_text()
    by_stem = {}
    for name in re.findall(r"\\(\S+\$_\w+)\s", layout_text):
        by_stem.setdefault(name.split("$")[0], name)
    renamed = {}

    def rename(match):
        name = match.group(1)
        base = by_stem.get(name.split("$")[0])
        if base and base != name:
            renamed[name] = base
            return "\\" + base + match.group(2)
        return match.group(0)

    new_text = re.sub(r"\\(\S+\$_\w+)(\s)", rename, Path(args.new).read_text())
    new_path = work / "new_renamed.v"
    new_path.write_text(new_text)
    for name, base in sorted(renamed.items()):
        print(f"register {name} takes the base's name {base}")
    old_text = re.sub(r"\\(\S+\$_\w+)(\s)", rename, Path(args.old).read_text())
    old_path = work / "old_renamed.v"
    old_path.write_text(old_text)

    old = Design(old_path, library, set())
    kept = {name for name in old.instances if old.is_leaf(name)}
    new = Design(new_path, library, kept)
    layout = Design(args.layout, library, kept, named_leaves=False)
    components, _, region = read_def(args.def_path)
    patterns = Patterns(args.patterns)
    mask = patterns.mask
    x_low, y_low, x_high, y_high = region

    def place(name):
        return components[name][1:]

    def domain_of_cell(name):
        return "switched" if name.startswith("u_core.") else "always_on"

    def domain_of_net(net):
        if net not in layout.driver:
            return "port"
        x, y = place(layout.driver[net][0])
        return "always_on" if x_low <= x < x_high and y_low <= y < y_high else "switched"

    def usable(net, domain):
        return domain == "switched" or domain_of_net(net) in ("always_on", "port")

    # Highest metal of each net's wiring in the base, since a fix routes on M5 and below.
    top_layer = {}
    current = None
    in_nets = False
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                current = head.group(1).replace("\\", "")
            for layer in re.findall(r"\bM(\d)\b", line):
                top_layer[current] = max(top_layer.get(current, 0), int(layer))

    # Places of the ports' pins, which anchor the nets that a fix takes from them.
    port_places = {}
    pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", Path(args.def_path).read_text(), re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins_text.group(1),
                             re.M | re.S):
        port_places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # SPARES
    spares = {}
    for name, (master, x, y) in components.items():
        if re.match(r"^(u_core\.)?spare_g\d+_", name) and not name.endswith(("_tie_low", "_tie_high")):
            spares[name] = (master, x, y, "switched" if name.startswith("u_core.") else "always_on")
    ties = {}
    for name, (cell, connections) in layout.instances.items():
        if name in spares:
            for pin, net in connections.items():
                if layout.direction(name, pin) != "output":
                    if not re.search(r"spare_g\d+_(low|high)$", net):
                        raise SystemExit(f"spare {name} is not free: {pin} on {net}")
                    ties[(name, pin)] = net
    free = set(spares)

    # CHANGED ENDPOINTS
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

    new_ends = endpoints(new)
    layout_ends = endpoints(layout)
    scan_ends = re.compile(r"^(scan_out\[\d+\]|u_iso\.u_scan_out\..*)$")
    new_leaves = sorted(name for name in new.instances if new.is_leaf(name) and name not in layout.instances)
    gone = sorted(name for name in old.instances if old.is_leaf(name) and name not in new.instances)
    if gone:
        raise SystemExit(f"registers removed by the change are not handled: {gone[:5]}")
    for name in new_leaves:
        cell = new.instances[name][0]
        if cell not in sequential or not re.match(r"^DFFHQNx\d_", cell):
            raise SystemExit(f"new leaf {name} ({cell}) is not a QN flop: not handled")
    changed = []
    for end, net in sorted(new_ends.items()):
        if scan_ends.match(end[1] if end[0] == "port" else end[0]):
            continue
        if end[0] in new_leaves:
            continue
        if end not in layout_ends:
            raise SystemExit(f"{end[0]}/{end[1]} has no counterpart in the layout")
        if patterns.value(new, net) != patterns.value(layout, layout_ends[end]):
            changed.append(end)
    for end in changed:
        if end[0] == "port":
            raise SystemExit(f"output port {end[1]} changed: not handled")
        if CLOCK_GATE.match(layout.instances[end[0]][0]) or end[1] == "CLK":
            raise SystemExit(f"{end[0]}/{end[1]} is a clock or clock-gate pin: a fix there is not metal-only")
    print(f"changed endpoints {len(changed)}, new registers {len(new_leaves)}")

    # New registers rest at their reset value, 0, so QN reads 1. With them held there the
    # changed RTL must behave as the base, which points at the base nets that a change replaces.
    class Resting(Patterns):
        def random(self, key):
            if key[0] == "leaf" and key[1] in new_leaves:
                return self.mask
            return super().random(key)

    resting = Resting(args.patterns)
    new_resting = Design(new_path, library, kept)

    # LAYOUT VALUES
    known = defaultdict(list)
    layout_nets = list(layout.driver) + [port for port, d in layout.ports.items() if d == "input"]
    for net in layout_nets:
        value = patterns.value(layout, net)
        if value in (0, mask):
            continue
        known[value].append(net)

    def layout_net_for(value):
        """A base net of this value or its complement, as (net, inverted)."""
        if value in known:
            return known[value], False
        if value ^ mask in known:
            return known[value ^ mask], True
        return [], False

    combinational_loads = defaultdict(list)
    for net, loads in layout.loads.items():
        for name, pin in loads:
            if not layout.is_leaf(name):
                combinational_loads[net].append(name)

    def outputs_of(design, name):
        cell, connections = design.instances[name]
        return [net for pin, net in connections.items() if design.direction(name, pin) == "output"]

    def fanout_cone(net):
        cone = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name in combinational_loads.get(current, []):
                for output in outputs_of(layout, name):
                    if output not in cone:
                        cone.add(output)
                        stack.append(output)
        return cone

    target_of = {}
    for end in changed:
        target_of[end] = patterns.value(new, new_ends[end])

    def values_with(overrides):
        """Layout values with some nets replaced, recomputed only in their fan-out."""
        cone = set()
        for net in overrides:
            cone |= fanout_cone(net)
        computed = dict(overrides)

        def value(net):
            if net in computed:
                return computed[net]
            if net not in cone:
                return patterns.value(layout, net)
            name, pin = layout.driver[net]
            cell, connections = layout.instances[name]
            names, code = compile_function(functions[(cell, pin)])
            scope = {"MASK": mask}
            for input_pin in names:
                scope[input_pin] = value(connections[input_pin])
            computed[net] = eval(code, {"__builtins__": {}}, scope)
            return computed[net]

        results = {}
        for net in cone:
            for name, pin in layout.loads.get(net, []):
                if layout.is_leaf(name):
                    results[(name, pin)] = value(net)
            if net in layout.ports:
                results[("port", net)] = value(net)
        return results

    # SUBSTITUTIONS
    # A new net of the changed RTL that equals a base net while the new registers rest
    # replaces that net at all of its loads, where this mends changed endpoints and changes
    # no other. The biggest mend is taken first.
    def cone_nets(design, net, limit=4000):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen or current in CONSTANT:
                continue
            seen.add(current)
            if current not in design.driver:
                continue
            name, _ = design.driver[current]
            if design.is_leaf(name):
                continue
            for _, input_net in design.inputs(name):
                stack.append(input_net)
        return seen

    remaining = set(changed)
    substitutions = []   # (base net, new-design net, inverted)
    overrides = {}
    while remaining:
        candidates = set()
        for end in remaining:
            for net in cone_nets(new, new_ends[end]):
                if net in CONSTANT:
                    continue
                value = patterns.value(new, net)
                if layout_net_for(value)[0]:
                    continue
                rest_value = resting.value(new_resting, net)
                nets, inverted = layout_net_for(rest_value)
                for base in nets:
                    candidates.add((base, net, inverted))
        best = None
        for base, net, inverted in sorted(candidates):
            if base in overrides or base not in layout.driver:
                continue
            loads = layout.loads.get(base, [])
            if not loads or any(CLOCK_GATE.match(layout.instances[n][0]) and p != "ENA" for n, p in loads):
                continue
            if len({domain_of_cell(n) for n, _ in loads}) != 1:
                continue
            value = patterns.value(new, net) ^ (mask if inverted else 0)
            trial = values_with({**overrides, base: value})
            mended = broken = 0
            for end, result in trial.items():
                if end in remaining:
                    mended += result == target_of[end]
                elif end in target_of:
                    broken += result != target_of[end]
                elif end in new_ends:
                    broken += result != patterns.value(new, new_ends[end])
                elif end in layout_ends:
                    broken += result != patterns.value(layout, layout_ends[end])
            if broken or not mended:
                continue
            key = (mended, -len(loads), base)
            if best is None or key > best[0]:
                best = (key, base, net, inverted, value)
        if best is None:
            break
        _, base, net, inverted, value = best
        overrides[base] = value
        substitutions.append((base, net, inverted))
        trial = values_with(overrides)
        remaining = {end for end in remaining if trial.get(end, patterns.value(layout, layout_ends[end])) != target_of[end]}
        print(f"substitute {base} by {net}{' inverted' if inverted else ''}: {len(remaining)} endpoints left")

    # PATCH TARGETS
    # Each target is a function of the base's nets, the new registers and the substituted nets.
    virtual = {}     # net of a new register's output -> its value
    for name in new_leaves:
        cell, connections = new.instances[name]
        virtual[f"fix:{name}"] = patterns.value(new, connections["QN"])
    targets = []     # (label, value, domain, new-design net, what it drives)
    for base, net, inverted in substitutions:
        targets.append((f"sub:{base}", overrides[base], domain_of_cell(layout.loads[base][0][0]), net,
                        ("net", base)))
    # Two nets of equal value under the patterns can still differ in a state that the patterns
    # seldom reach, such as a write to one register address. A cut net of the changed RTL is
    # therefore taken only where the base's net reads the same registers and ports.
    leaf_sets = {}

    def leaves_of(design, net):
        key = (id(design), net)
        if key in leaf_sets:
            return leaf_sets[key]
        if net in CONSTANT:
            result = frozenset()
        elif net not in design.driver:
            result = frozenset([("port", net)])
        else:
            name, pin = design.driver[net]
            if design.is_leaf(name):
                result = frozenset([("leaf", name)])
            else:
                result = frozenset()
                for _, input_net in design.inputs(name):
                    result |= leaves_of(design, input_net)
        leaf_sets[key] = result
        return result

    # An endpoint that the new registers reach in the changed RTL has changed even where the
    # patterns never show it, as when it waits for many idle conditions at once. Unless a
    # substitution already feeds it, it is rebuilt from its exact cone.
    new_loads = defaultdict(list)
    for current, loads in new.loads.items():
        for name, pin in loads:
            new_loads[current].append((name, pin))
    reached = set()
    stack = [new.instances[name][1]["QN"] for name in new_leaves]
    seen = set(stack)
    while stack:
        current = stack.pop()
        for name, pin in new_loads.get(current, []):
            if new.is_leaf(name):
                reached.add((name, pin))
                continue
            for output in outputs_of(new, name):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    fed = set()
    for base in overrides:
        for current in fanout_cone(base):
            for name, pin in layout.loads.get(current, []):
                fed.add((name, pin))
    hidden = sorted(end for end in reached if end[0] not in new_leaves and end in layout_ends
                    and end not in target_of and end not in fed and not scan_ends.match(end[0]))
    forced = {}
    for end in hidden:
        print(f"endpoint {end[0]}/{end[1]} reads a new register: rebuilt from its cone")
        forced[f"end:{end[0]}/{end[1]}"] = sorted(leaf for leaf in new_leaves
                                                  if ("leaf", leaf) in leaves_of(new, new_ends[end]))
        target_of[end] = patterns.value(new, new_ends[end])
        remaining.add(end)
        changed.append(end)
    for end in sorted(remaining):
        targets.append((f"end:{end[0]}/{end[1]}", target_of[end], domain_of_cell(end[0]), new_ends[end],
                        ("pin", end)))
    for name in new_leaves:
        net = new.instances[name][1]["D"]
        targets.append((f"flop:{name}", patterns.value(new, net), domain_of_cell(name), net, ("flop", name)))

    patched_value = {}   # fix net -> value
    for base, _, _ in substitutions:
        patched_value[f"fix:{base}"] = overrides[base]

    # A net behind a substituted one changes its value with the fix, so no patch reads it.
    behind = set()
    for base in overrides:
        behind |= fanout_cone(base) - {base}

    def base_net_of(drives):
        return {"net": lambda: drives[1], "pin": lambda: layout.instances[drives[1][0]][1][drives[1][1]],
                "flop": lambda: None}[drives[0]]()

    # A net wired above M5 would move wires of the masks that the fix keeps, so it is read only
    # where no other net of its value serves.
    def low_enough(net):
        return top_layer.get(net, 0) > 5

    def support_candidates(net, domain, earlier, base_nets, anchor):
        found = {}
        # The base's cones of the nets that the fix replaces hold its decodes and enables.
        for base_net in base_nets:
            for inner in cone_nets(layout, base_net, limit=400):
                if inner in CONSTANT or inner in behind or not usable(inner, domain) or low_enough(inner):
                    continue
                value = patterns.value(layout, inner)
                if value not in (0, mask):
                    found[inner] = value
        for inner in cone_nets(new, net):
            if inner in CONSTANT:
                continue
            value = patterns.value(new, inner)
            nets, inverted = layout_net_for(value)
            for candidate in nets:
                if usable(candidate, domain) and candidate not in behind and not low_enough(candidate):
                    found[candidate] = patterns.value(layout, candidate)
                    break
        for name, value in virtual.items():
            leaf = name[4:]
            if domain_of_cell(leaf) == domain:
                found[name] = value
        for name in earlier:
            found[name] = patched_value[name]
        return found

    def conflicts(support_values, target):
        total = 0
        for signs in itertools.product((0, 1), repeat=len(support_values)):
            term = mask
            for value, sign in zip(support_values, signs):
                term &= value if sign else value ^ mask
                if not term:
                    break
            if term:
                total += min(popcount(term & target), popcount(term & ~target & mask))
        return total

    layout_bus = defaultdict(list)
    for name, (cell, connections) in layout.instances.items():
        if cell in sequential and "D" in connections and "[" in name:
            layout_bus[name.split("[")[0]].append(name)

    # SUPPORT BY PATTERNS
    # Nets are added while two patterns that agree on them differ in the target. Rows that no
    # pattern reaches are left free for the minimization.
    def greedy_support(candidates, target, base_net):
        candidates = dict(candidates)
        support = []
        if base_net is not None and usable(base_net, domain) and base_net not in behind:
            support.append(base_net)
            candidates[base_net] = patterns.value(layout, base_net)
        while conflicts([candidates[s] for s in support], target) and len(support) < MAX_SUPPORT:
            best = min((c for c in sorted(candidates) if c not in support),
                       key=lambda c: (conflicts([candidates[s] for s in support] + [candidates[c]], target),
                                      not c.startswith("fix:"), c))
            support.append(best)
        if conflicts([candidates[s] for s in support], target):
            return None
        for name in list(support):
            trial = [s for s in support if s != name]
            if not conflicts([candidates[s] for s in trial], target):
                support = trial
        on_set, off_set = set(), set()
        for index in range(1 << len(support)):
            term = mask
            for bit, name in enumerate(support):
                value = candidates[name]
                term &= value if index >> bit & 1 else value ^ mask
            if term & target:
                on_set.add(index)
            if term & ~target & mask:
                off_set.add(index)
        return support, on_set, set(range(1 << len(support))) - on_set - off_set

    def forced_function(leaves, target, base_net):
        support = [base_net] + [f"fix:{leaf}" for leaf in leaves]
        values = [patterns.value(layout, base_net)] + [virtual[f"fix:{leaf}"] for leaf in leaves]
        rows = {}
        for row in range(1 << len(support)):
            if all(row >> (bit + 1) & 1 for bit in range(len(leaves))):
                rows[row] = row & 1
                continue
            term = mask
            for bit, value in enumerate(values):
                term &= value if row >> bit & 1 else value ^ mask
            if term & target and term & ~target & mask:
                return None
            rows[row] = 1 if term & target else 0 if term else None
        open_rows = [row for row, value in rows.items() if value is None]
        best = None
        for choice in range(1 << len(open_rows)):
            table = dict(rows)
            for bit, row in enumerate(open_rows):
                table[row] = choice >> bit & 1
            on_set = {row for row, value in table.items() if value}
            reads_all = all(any(table[row] != table[row ^ (1 << bit)] for row in table) for bit in range(len(support)))
            if not reads_all:
                continue
            size = len(prime_cover(len(support), on_set, set()))
            if best is None or size < best[0]:
                best = (size, on_set)
        return None if best is None else (support, best[1])

    # EXACT CONES
    # A changed endpoint or a new register is rebuilt from its cone in the changed RTL, cut
    # at nets that the base already has. Its truth table over the cut is then exact, and does
    # not rest on the patterns reaching rare states such as one register address being written.
    def exact_function(net, domain, earlier):
        earlier_values = {}
        for name in earlier:
            earlier_values[patched_value[name]] = (name, False)
            earlier_values[patched_value[name] ^ mask] = (name, True)
        frontier = {}

        def visit(current):
            if current in frontier or current in CONSTANT:
                return True
            if current in new.driver and new.driver[current][0] in new_leaves:
                leaf = new.driver[current][0]
                if domain_of_cell(leaf) != domain:
                    return False
                frontier[current] = (f"fix:{leaf}", False)
                return True
            value = patterns.value(new, current)
            if value in earlier_values:
                frontier[current] = earlier_values[value]
                return True
            nets, inverted = layout_net_for(value)
            for candidate in nets:
                if usable(candidate, domain) and candidate not in behind and not low_enough(candidate) \
                        and leaves_of(layout, candidate) == leaves_of(new, current):
                    frontier[current] = (candidate, inverted)
                    return True
            if current not in new.driver:
                if new.ports.get(current) == "input":
                    frontier[current] = (current, False)
                    return True
                return False
            name, _ = new.driver[current]
            if new.is_leaf(name):
                # A register whose every copy in the base is wired above M5 is read there all
                # the same, and its rerouting shows in the layer check.
                for candidate in nets:
                    if usable(candidate, domain) and candidate not in behind:
                        frontier[current] = (candidate, inverted)
                        return True
                print(f"  cut at {current} of {name} found no base net")
                return False
            return all(visit(input_net) for _, input_net in new.inputs(name))

        if not visit(net) or net in frontier:
            return None
        support = sorted({name for name, _ in frontier.values()})
        if len(support) > 10:
            return support, None, cone_verilog(net, frontier, support)
        full = (1 << (1 << len(support))) - 1
        variables = {}
        for bit, name in enumerate(support):
            value = 0
            for row in range(1 << len(support)):
                if row >> bit & 1:
                    value |= 1 << row
            variables[name] = value
        computed = {}

        def evaluate(current):
            if current in computed:
                return computed[current]
            if current in frontier:
                name, inverted = frontier[current]
                result = variables[name] ^ (full if inverted else 0)
            elif current in CONSTANT:
                result = full if CONSTANT[current] else 0
            else:
                name, pin = new.driver[current]
                cell, connections = new.instances[name]
                names, code = compile_function(functions[(cell, pin)])
                scope = {"MASK": full}
                for input_pin in names:
                    scope[input_pin] = evaluate(connections[input_pin])
                result = eval(code, {"__builtins__": {}}, scope)
            computed[current] = result
            return result

        table = evaluate(net)
        return support, {row for row in range(1 << len(support)) if table >> row & 1}, None

    # A cone too wide for a truth table goes to mapping as the changed RTL's own gates.
    def cone_verilog(net, frontier, support):
        inputs = {name: f"s{bit}" for bit, name in enumerate(support)}
        lines = []
        names = {}

        def expression(current):
            if current in names:
                return names[current]
            if current in frontier:
                name, inverted = frontier[current]
                text = f"~{inputs[name]}" if inverted else inputs[name]
            elif current in CONSTANT:
                text = "1'b1" if CONSTANT[current] else "1'b0"
            else:
                name, pin = new.driver[current]
                cell, connections = new.instances[name]
                function = functions[(cell, pin)]
                text = re.sub(r"[A-Za-z_]\w*", lambda m: expression(connections[m.group(0)]), function)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            wire = f"w{len(names)}"
            lines.append(f"    wire {wire} = {text};")
            names[current] = wire
            return wire

        result = expression(net)
        ports = ", ".join([f"input {inputs[name]}" for name in support] + ["output y"])
        return f"module MODULE ({ports});\n" + "\n".join(lines) + f"\n    assign y = {result};\nendmodule\n"

    # A substitution reads only those before it, so that the patches form no loop.
    plans = []
    order = [f"fix:{base}" for base, _, _ in substitutions]
    for label, target, domain, net, drives in targets:
        base_net = base_net_of(drives)
        if drives[0] == "net":
            earlier = order[:order.index(f"fix:{drives[1]}")]
        else:
            earlier = order
        earlier = [name for name in earlier if domain_of_cell(layout.loads[name[4:]][0][0]) == domain]
        pool = [base_net_of(other[4]) for other in targets if other[2] == domain]
        # A bit of a bus is built like its neighbours, so their inputs' cones are searched too.
        register = {"net": None, "pin": drives[1][0], "flop": drives[1]}[drives[0]]
        if register:
            stem = register.split("[")[0].split("$")[0]
            for other in layout_bus.get(stem, []):
                pool.append(layout.instances[other][1]["D"])
        if drives[0] == "pin":
            anchor = place(drives[1][0])
        elif drives[0] == "net":
            anchor = place(layout.driver[drives[1]][0])
        else:
            near = layout_bus.get(register.split("[")[0], []) or [
                other for other in layout.instances if other.rsplit(".", 1)[0] == register.rsplit(".", 1)[0]
                and layout.instances[other][0] in sequential]
            points = [place(other) for other in near]
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = support_candidates(net, domain, earlier, [n for n in pool if n is not None], anchor)
        if label in forced:
            # With the new registers at rest the endpoint is its base net, so the table over
            # that net and the new registers' outputs has those rows fixed. A row that no
            # pattern reaches takes the value that makes the endpoint read every input, since
            # the changed RTL reaches it from each of them.
            found = forced_function(forced[label], target, base_net)
            if found is not None:
                support, on_set = found
                values = {name: virtual.get(name) or patterns.value(layout, name) for name in support}
                plans.append({"label": label, "target": target, "domain": domain, "drives": drives,
                              "support": support, "on": on_set, "dc": set(), "values": values})
                print(f"{label}: from its base net and the new registers {support}, {len(on_set)} on")
                continue
        exact = exact_function(net, domain, earlier) if drives[0] != "net" else None
        if exact is not None and exact[1] is None:
            exact = None
        if exact is not None and drives[0] == "pin":
            # A changed endpoint keeps the base's own net where the patterns fill every row of a
            # smaller table over it, and its inputs reach every register and port of the cone.
            small = greedy_support(candidates, target, base_net)
            if small and len(small[0]) < len(exact[0]) and not small[2]:
                reached = frozenset()
                for name in small[0]:
                    reached |= leaves_of(layout, name)
                if leaves_of(new, net) <= reached:
                    exact = None
        if exact is not None:
            support, on_set, verilog = exact
            values = {}
            for name in support:
                values[name] = (patched_value.get(name) or virtual.get(name)
                                or patterns.value(layout, name))
            plans.append({"label": label, "target": target, "domain": domain, "drives": drives,
                          "support": support, "on": on_set, "dc": set(), "values": values, "verilog": verilog})
            print(f"{label}: exact over {len(support)} inputs {support}"
                  + (f", {len(on_set)} on" if on_set is not None else ", as its own gates"))
            continue
        found = greedy_support(candidates, target, base_net)
        if found is None:
            raise SystemExit(f"{label}: no support of {MAX_SUPPORT} nets found")
        support, on_set, dont_care = found
        plans.append({"label": label, "target": target, "domain": domain, "drives": drives,
                      "support": support, "on": on_set, "dc": dont_care, "values": candidates})
        print(f"{label}: {len(support)} inputs {support}, {len(on_set)} on, {len(dont_care)} free")

    # MAPPING ONTO THE SPARE MASTERS
    # A domain that runs short of a master maps its patches again without it.
    def map_plan(index, plan, masters):
        inputs = [f"s{bit}" for bit in range(len(plan["support"]))]
        module = f"patch{index}"
        cover = prime_cover(len(inputs), plan["on"], plan["dc"]) if plan.get("verilog") is None else None
        output = f"fix_net:{index}"
        plan["index"] = index
        plan["output"] = output
        rename = dict(zip(inputs, plan["support"]))
        if cover is not None and len(cover) == 1 and popcount(cover[0][1]) == len(inputs) - 1:
            # A single literal: the support net itself or its inverse.
            value, term_mask = cover[0]
            bit = next(b for b in range(len(inputs)) if not term_mask >> b & 1)
            if value >> bit & 1:
                plan["output"] = rename[inputs[bit]]
                return []
            return [{"master": rvt("INVx2"), "pins": {"A": rename[inputs[bit]], "Y": output},
                     "domain": plan["domain"], "plan": plan["label"]}]
        library_path = work / f"spares_{'_'.join(sorted(masters))}.lib"
        if not library_path.exists():
            write_spare_liberty(args.libs, library_path, masters)
        source = work / f"{module}.v"
        mapped = work / f"{module}_mapped.v"
        if cover is None:
            source.write_text(plan["verilog"].replace("MODULE", module))
        else:
            source.write_text(sop_verilog(module, inputs, cover))
        run = subprocess.run(args.map_command.split() + [str(library_path), module, str(source), str(mapped)],
                             capture_output=True, text=True)
        (work / f"{module}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not mapped.exists():
            raise SystemExit(f"mapping of {plan['label']} failed, see {work / (module + '.log')}")
        ports, instances = read_netlist(mapped)
        local = {}
        result = []
        for name, (cell, connections) in instances.items():
            if cell not in {rvt(m) for m in masters}:
                raise SystemExit(f"{plan['label']}: mapping used {cell}, which is no spare")
            pins = {}
            for pin, net in connections.items():
                if net in rename:
                    pins[pin] = rename[net]
                elif net == "y":
                    pins[pin] = output
                else:
                    pins[pin] = local.setdefault(net, f"fix_net:{index}:{len(local)}")
            result.append({"master": cell, "pins": pins, "domain": plan["domain"], "plan": plan["label"]})
        return result

    masters_of = {"switched": list(SPARE_MASTERS), "always_on": list(SPARE_MASTERS)}
    for _ in range(len(SPARE_MASTERS)):
        gates = []
        for index, plan in enumerate(plans):
            gates.extend(map_plan(index, plan, masters_of[plan["domain"]]))
        needed = defaultdict(int)
        for gate in gates:
            needed[(gate["domain"], gate["master"])] += 1
        short = [(domain, master) for (domain, master), count in sorted(needed.items())
                 if count > sum(1 for s in free if spares[s][0] == master and spares[s][3] == domain)]
        if not short:
            break
        for domain, master in short:
            print(f"the {domain} domain has too few {master}: mapped again without it")
            masters_of[domain] = [m for m in masters_of[domain] if rvt(m) != master]
    else:
        raise SystemExit("no mapping fits the free spares")
    # SHARED GATES
    # Patches mapped one by one can build the same gate twice, such as an inverter of one
    # flop's output. The copies are merged.
    merged = {}
    while True:
        seen = {}
        duplicate = None
        for gate in gates:
            inputs = tuple(sorted((pin, net) for pin, net in gate["pins"].items()
                                  if directions[gate["master"]][pin] != "output"))
            key = (gate["master"], gate["domain"], inputs)
            if key in seen:
                duplicate = (seen[key], gate)
                break
            seen[key] = gate
        if duplicate is None:
            break
        kept, gone = duplicate
        output = next(n for p, n in gone["pins"].items() if directions[gone["master"]][p] == "output")
        keep_output = next(n for p, n in kept["pins"].items() if directions[kept["master"]][p] == "output")
        gates.remove(gone)
        merged[output] = keep_output
        for gate in gates:
            gate["pins"] = {pin: keep_output if net == output else net for pin, net in gate["pins"].items()}
        for plan in plans:
            if plan["output"] == output:
                plan["output"] = keep_output
        print(f"a copy of {kept['master']} on {[n for _, n in kept['pins'].items()]} is shared")

    # PORT BUFFERS
    # A port that the base left unread has no input buffer, so a spare buffer of the reading
    # domain takes that place.
    for port in sorted({net for gate in gates for pin, net in gate["pins"].items()
                        if directions[gate["master"]][pin] != "output" and layout.ports.get(net) == "input"
                        and not layout.loads.get(net)}):
        buffered = f"fix_net:port:{port}"
        readers = [gate for gate in gates if port in gate["pins"].values()]
        for gate in readers:
            gate["pins"] = {pin: buffered if net == port else net for pin, net in gate["pins"].items()}
        gates.append({"master": rvt("BUFx4"), "pins": {"A": port, "Y": buffered},
                      "domain": readers[0]["domain"], "plan": f"port:{port}"})
        print(f"port {port} was unread in the base: a spare buffer drives its new loads")

    flops = []
    for name in new_leaves:
        plan = next(p for p in plans if p["label"] == f"flop:{name}")
        flops.append({"master": rvt(SPARE_FLOP), "register": name, "domain": domain_of_cell(name),
                      "pins": {"D": plan["output"], "QN": f"fix:{name}"}, "plan": plan["label"]})

    # A gate that reads a substituted net reads the output of that net's patch.
    def real_net(net):
        if net.startswith("fix:") and net[4:] in overrides:
            return next(p["output"] for p in plans if p["label"] == f"sub:{net[4:]}")
        return net

    for item in gates + flops:
        item["pins"] = {pin: real_net(net) for pin, net in item["pins"].items()}

    # CHECK OF THE PLAN
    # The patched layout, simulated under the same patterns, must give every endpoint of the
    # changed RTL, the new registers' inputs included.
    fix_values = dict(virtual)
    pending = list(gates)
    for _ in range(len(pending) + 1):
        left = []
        for gate in pending:
            names, code = compile_function(functions[(gate["master"], next(
                p for p in gate["pins"] if directions[gate["master"]][p] == "output"))])
            scope = {"MASK": mask}
            ready = True
            for pin in names:
                net = gate["pins"][pin]
                if net in fix_values:
                    scope[pin] = fix_values[net]
                elif net.startswith("fix"):
                    ready = False
                    break
                else:
                    scope[pin] = patterns.value(layout, net)
            if not ready:
                left.append(gate)
                continue
            output = next(n for p, n in gate["pins"].items() if directions[gate["master"]][p] == "output")
            fix_values[output] = eval(code, {"__builtins__": {}}, scope)
        pending = left
        if not pending:
            break
    if pending:
        raise SystemExit("the mapped gates form a loop")

    def net_value(net):
        return fix_values[net] if net in fix_values else patterns.value(layout, net)

    check_overrides = {}
    for plan in plans:
        if plan["drives"][0] == "net":
            check_overrides[plan["drives"][1]] = net_value(plan["output"])
    results = values_with(check_overrides) if check_overrides else {}
    failures = []
    for plan in plans:
        kind, what = plan["drives"]
        if kind == "pin":
            got = net_value(plan["output"])
            if got != plan["target"]:
                failures.append(plan["label"])
        elif kind == "flop":
            if net_value(plan["output"]) != plan["target"]:
                failures.append(plan["label"])
    for end in changed:
        if any(p["drives"] == ("pin", end) for p in plans):
            continue
        if results.get(end) != target_of[end]:
            failures.append(f"{end[0]}/{end[1]}")
    if failures:
        raise SystemExit(f"the patched layout differs from the changed RTL at {failures[:8]}")
    print("patched layout matches the changed RTL under the patterns")

    # SPARE CHOICE
    # Each item goes to the nearest free spare of its master and domain, from the mean place
    # of what it connects to. Items with most placed neighbours go first.
    items = flops + gates
    for number, item in enumerate(items):
        item["id"] = number
    users = defaultdict(list)
    for item in items:
        for pin, net in item["pins"].items():
            users[net].append(item["id"])
    for plan in plans:
        kind, what = plan["drives"]
        if kind == "net":
            users[plan["output"]].extend(("pin", n) for n, _ in layout.loads[what])
        elif kind == "pin":
            users[plan["output"]].append(("pin", what[0]))

    def anchors(item, chosen):
        points = []
        for pin, net in item["pins"].items():
            if not net.startswith("fix") and net in layout.driver:
                points.append(place(layout.driver[net][0]))
            if net in port_places:
                points.append(port_places[net])
            for user in users.get(net, []):
                if isinstance(user, tuple):
                    points.append(place(user[1]))
                elif user != item["id"] and user in chosen:
                    points.append(chosen[user][1:3])
        return points

    def group_of(name):
        return re.match(r"^(u_core\.)?spare_g\d+", name).group(0)

    def take(item, best):
        free.discard(best)
        chosen[item["id"]] = (item["master"], spares[best][1], spares[best][2], best)

    # The flops go first, each to the nearest free flop. A patch then goes whole into the
    # nearest group that still holds every master it needs, and cell by cell where none does.
    chosen = {}
    for _ in range(2):
        for item in flops:
            # A flop connects only to new gates at first, so it also takes the places that the
            # gates of its own input cone and of its readers connect to.
            points = anchors(item, chosen)
            for gate in gates:
                if gate["plan"] == item["plan"] or item["pins"]["QN"] in gate["pins"].values():
                    points.extend(anchors(gate, chosen))
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            if item["id"] in chosen:
                free.add(chosen[item["id"]][3])
            options = [name for name in free if spares[name][0] == item["master"] and spares[name][3] == item["domain"]]
            if not options:
                raise SystemExit(f"no free {item['master']} left in the {item['domain']} domain")
            take(item, min(options, key=lambda name: (abs(spares[name][1] - x) + abs(spares[name][2] - y), name)))
    patches = defaultdict(list)
    for item in gates:
        patches[item["plan"]].append(item)
    for label in sorted(patches, key=lambda label: -sum(len(anchors(i, chosen)) for i in patches[label])):
        members = patches[label]
        points = [point for item in members for point in anchors(item, chosen)]
        if not points:
            continue
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        needed = defaultdict(int)
        for item in members:
            needed[item["master"]] += 1
        groups = defaultdict(list)
        for name in free:
            if spares[name][3] == members[0]["domain"]:
                groups[group_of(name)].append(name)
        fitting = [group for group, names in groups.items()
                   if all(sum(1 for n in names if spares[n][0] == master) >= count for master, count in needed.items())]
        if fitting:
            def centre(group):
                cells = [spares[n] for n in groups[group]]
                return (sum(c[1] for c in cells) / len(cells), sum(c[2] for c in cells) / len(cells))
            group = min(fitting, key=lambda g: (abs(centre(g)[0] - x) + abs(centre(g)[1] - y), g))
            for item in members:
                take(item, min(n for n in groups[group] if spares[n][0] == item["master"] and n in free))
    order = sorted((item for item in gates if item["id"] not in chosen), key=lambda item: -len(anchors(item, {})))
    for _ in range(2):
        for item in order:
            points = anchors(item, chosen)
            if not points:
                continue
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            if item["id"] in chosen:
                free.add(chosen[item["id"]][3])
            options = [name for name in free if spares[name][0] == item["master"] and spares[name][3] == item["domain"]]
            if not options:
                raise SystemExit(f"no free {item['master']} left in the {item['domain']} domain")
            best = min(options, key=lambda name: (abs(spares[name][1] - x) + abs(spares[name][2] - y), name))
            free.discard(best)
            chosen[item["id"]] = (item["master"], spares[best][1], spares[best][2], best)
    missing = [item["id"] for item in items if item["id"] not in chosen]
    if missing:
        raise SystemExit(f"items without a place: {missing}")
    for item in items:
        item["spare"] = chosen[item["id"]][3]

    # NET NAMES
    # Fix nets take the name of what they carry in the changed RTL, inside the domain's module.
    def clean(name):
        return re.sub(r"[^\w.]", "_", name.split("$")[0]).strip("_")

    names = {}
    for item in flops:
        names[f"fix:{item['register']}"] = f"{clean(item['register'])}_qn"
    for plan in plans:
        kind, what = plan["drives"]
        stem = {"net": lambda: f"{clean(what)}_fix", "pin": lambda: f"{clean(what[0])}_{what[1]}_fix",
                "flop": lambda: f"{clean(what)}_d"}[kind]()
        plan["stem"] = stem
        if plan["output"].startswith("fix_net:"):
            names[plan["output"]] = stem
    for item in gates:
        for pin, net in item["pins"].items():
            if net.startswith("fix_net:port:"):
                names[net] = f"{clean(net.split(':', 2)[2])}_buffered"
    for item in gates:
        for pin, net in item["pins"].items():
            if net.startswith("fix_net:") and net not in names:
                index = int(net.split(":")[1])
                names[net] = f"{plans[index]['stem']}_{net.split(':')[2]}"

    def final(net):
        return names.get(net, net)

    # CLOCK LEAVES AND CHAINS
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

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    reconnect = []   # (instance, pin, new net, old net, class)
    scan_in = {}
    for item in flops:
        name = item["register"]
        clock = new.instances[name][1]["CLK"]
        spot = place(item["spare"])
        siblings = [other for other, (cell, pins) in new.instances.items()
                    if pins.get("CLK") == clock and other in layout.instances and other in chain_of
                    and domain_of_cell(other) == item["domain"]]
        if not siblings:
            raise SystemExit(f"no register of {name}'s clock in its domain")
        leaves = {layout.instances[other][1]["CLK"] for other in siblings}

        def leaf_distance(net):
            pins = [place(n) for n, _ in layout.loads[net]] + [place(layout.driver[net][0])]
            return min(distance(spot, p) for p in pins)

        leaf = min(sorted(leaves), key=lambda net: (low_enough(net), leaf_distance(net)))
        item["leaf"] = leaf
        item["leaf_um"] = leaf_distance(leaf) / 1000
        # A neighbour whose scan nets are wired above M5 would move those masks.
        neighbour = min(sorted(siblings), key=lambda other: (
            low_enough(layout.instances[other][1]["SE"]) or low_enough(scan_in.get(other, layout.instances[other][1]["SI"])),
            distance(spot, place(other)), other))
        chain = chain_of[neighbour]
        item["pins"]["CLK"] = leaf
        item["pins"]["SE"] = layout.instances[neighbour][1]["SE"]
        item["pins"]["SI"] = scan_in.get(neighbour, layout.instances[neighbour][1]["SI"])
        reconnect.append((neighbour, "SI", item["pins"]["QN"], item["pins"]["SI"], "scan"))
        scan_in[neighbour] = item["pins"]["QN"]
        chain["members"].insert(chain["members"].index(neighbour), item["spare"])
        item["chain"] = (chain["head"][1], neighbour)

    for plan in plans:
        kind, what = plan["drives"]
        if kind == "net":
            for name, pin in layout.loads[what]:
                reconnect.append((name, pin, plan["output"], what, "base"))
        elif kind == "pin":
            name, pin = what
            reconnect.append((name, pin, plan["output"], layout.instances[name][1][pin], "base"))

    # CHANGED NETS
    # New output nets of used spares, base nets that gain or lose a pin, clock leaves and scan
    # nets that gain a flop, and tie nets that lose pins.
    classes = {}

    def note(net, kind):
        if net in CONSTANT:
            return
        net = final(net)
        if net not in classes or kind in ("clock", "scan") and classes[net] == "base":
            classes[net] = kind

    for item in items:
        for pin, net in item["pins"].items():
            if directions[item["master"]][pin] == "output":
                note(net, "spare_output")
        for pin, net in item["pins"].items():
            if directions[item["master"]][pin] != "output":
                note(ties[(item["spare"], pin)], "tie")
    for item in items:
        for pin, net in item["pins"].items():
            if directions[item["master"]][pin] == "output" or net.startswith("fix"):
                continue
            note(net, "clock" if pin == "CLK" else "scan" if pin in ("SE", "SI") else "base")
    for name, pin, net, old_net, kind in reconnect:
        note(old_net, kind)
    for net in list(classes):
        if classes[net] == "spare_output" and net in layout.driver:
            classes[net] = "base"

    # EDITS
    # The database keeps a bracket of an escaped name with a backslash, but a port's bus bit
    # without one.
    def tcl(name):
        if name in layout.ports:
            return "{" + name + "}"
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    new_nets = sorted({final(net) for item in items for net in item["pins"].values() if net.startswith("fix")})
    lines = ["set block [ord::get_db_block]",
             "set ::fix_new_nets [list " + " ".join(tcl(net) for net in new_nets) + "]",
             "proc fix_net {block name} {",
             "    set net [$block findNet $name]",
             "    if {$net eq \"NULL\"} {",
             "        if {[lsearch -exact $::fix_new_nets $name] < 0} {",
             "            error \"no net $name in the base\"",
             "        }",
             "        set net [odb::dbNet_create $block $name]",
             "    }",
             "    return $net",
             "}",
             "proc fix_connect {block inst pin net} {",
             "    set instance [$block findInst $inst]",
             "    if {$instance eq \"NULL\"} {",
             "        error \"no instance $inst\"",
             "    }",
             "    set kept [$instance isDoNotTouch]",
             "    $instance setDoNotTouch 0",
             "    set iterm [$instance findITerm $pin]",
             "    if {[$iterm getNet] ne \"NULL\"} {",
             "        $iterm disconnect",
             "    }",
             "    $iterm connect [fix_net $block $net]",
             "    $instance setDoNotTouch $kept",
             "}"]
    for item in items:
        lines.append(f"lappend ::fix_spares {tcl(item['spare'])}")
        for pin, net in sorted(item["pins"].items()):
            lines.append(f"fix_connect $block {tcl(item['spare'])} {pin} {tcl(final(net))}")
    for name, pin, net, old_net, kind in reconnect:
        lines.append(f"fix_connect $block {tcl(name)} {pin} {tcl(final(net))}")
    for net in sorted(classes):
        lines.append(f"lappend ::fix_nets {tcl(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as stream:
        for chain in chains:
            head = chain["head"]
            length = len(chain["members"])
            stream.write(f"chain {head[1]} {head[2]} {head[3]} length {length} inverting {length % 2}\n")
            for position, name in enumerate(chain["members"]):
                stream.write(f"{position} {position % 2} {name}\n")

    with open(args.nets, "w") as stream:
        counts = defaultdict(int)
        for kind in classes.values():
            counts[kind] += 1
        stream.write(f"changed nets {len(classes)}\n")
        for kind in ("spare_output", "base", "clock", "scan", "tie"):
            stream.write(f"class {kind} {counts[kind]}\n")
        for net, kind in sorted(classes.items(), key=lambda pair: (pair[1], pair[0])):
            stream.write(f"net {kind} {net}\n")

    with open(args.report, "w") as stream:
        stream.write(f"changed endpoints {len(changed)}\n")
        for end in changed:
            stream.write(f"  changed {end[0]}/{end[1]}\n")
        stream.write(f"new registers {len(new_leaves)}\n")
        for item in flops:
            stream.write(f"  register {item['register']} on {item['spare']}, clock leaf {item['leaf']} "
                         f"{item['leaf_um']:.2f} um, chain {item['chain'][0]} ahead of {item['chain'][1]}\n")
        stream.write(f"substitutions {len(substitutions)}\n")
        for base, net, inverted in substitutions:
            stream.write(f"  base net {base} replaced at its loads by the changed RTL's {net}"
                         f"{' (inverted)' if inverted else ''}\n")
        stream.write(f"patches {len(plans)}\n")
        for plan in plans:
            support = ", ".join(final(real_net(s)) for s in plan["support"])
            stream.write(f"  {plan['label']} ({plan['domain']}) from {support} -> {final(plan['output'])}\n")
        stream.write(f"spares used {len(items)}\n")
        for item in items:
            x, y = place(item["spare"])
            pins = " ".join(f"{pin}={final(net)}" for pin, net in sorted(item["pins"].items()))
            stream.write(f"  use {item['spare']} {item['master']} {item['domain']} at {x / 1000:.2f} {y / 1000:.2f}: {pins}\n")
        stream.write(f"pins reconnected {len(reconnect)}\n")
        for name, pin, net, old_net, kind in reconnect:
            stream.write(f"  connect {name}/{pin} from {old_net} to {final(net)}\n")
        used = defaultdict(int)
        for item in items:
            used[(item["domain"], item["master"])] += 1
        for (domain, master), count in sorted(used.items()):
            stream.write(f"  used {domain} {master} {count}\n")
        stream.write(f"spares left {len(free)} of {len(spares)}\n")
        stream.write(f"changed nets {len(classes)}\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
