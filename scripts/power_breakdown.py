#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from layout_db import Netlist

ROOT = Path(__file__).resolve().parent.parent
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCKS = ("clk", "reg_clk")
CORE_CLOCK = "clk"
HOLD = re.compile(r"hold\d+$")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"(^|\.)spare_")
RECORD = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
PRICE_TABLES = ("length_price", "offset_price", "repeat_price")
TABLE_WRITE = "u_core.u_ingress.tbl_we"
FIFO_SLOT = re.compile(r"u_core\.u_traceback\.u_fifo\.slot\[(\d+)\]")
WINDOW = re.compile(r"u_core\.u_parse\.u_window\.u_macro\[(\d+)\]\.")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder of the level")
parser.add_argument("--netlist", required=True, help="final netlist of the layout, with its DEF beside it")
parser.add_argument("--label", default="release")
parser.add_argument("--compare", help="sign-off run folder of a second release")
parser.add_argument("--netlist2")
parser.add_argument("--label2", default="second")
parser.add_argument("--out")
args = parser.parse_args()
if args.compare and not args.netlist2:
    parser.error("--compare needs --netlist2")


def fail(message):
    raise SystemExit(f"FAIL {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def mw(watts):
    return watts * 1e3


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC"))


def unit(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if parts[0] != "u_core":
        return parts[0].removeprefix("u_")
    if len(parts) < 3:
        return "core"
    if parts[1] == "u_parse" and len(parts) > 3 and re.match(r"u_(lane\[\d+\]|window|select)$", parts[2]):
        return "parse." + parts[2][2:]
    if parts[1] == "u_traceback" and len(parts) > 3 and parts[2] == "u_fifo":
        return "traceback.fifo"
    return parts[1].removeprefix("u_")


# INPUT FILES
def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n") != HEADER:
            fail(f"{path}: the header is not '{HEADER}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != 6:
                fail(f"{path}:{number}: not a power line: {line.rstrip()[:100]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a power line: {line.rstrip()[:100]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} has a second power line")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path}: no power lines")
    return power


def read_activity(path):
    records = {}
    applier = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if applier:
                continue
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the last line is cut")
            if not line.strip():
                continue
            # The records are followed by the block that applies them, and a file without it is cut short.
            if line.startswith("foreach "):
                applier = True
                continue
            match = RECORD.match(line.rstrip("\n"))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: not an activity record: {line.rstrip()[:100]}")
            records[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not applier:
        fail(f"{path}: ends before the block that applies the records, so it is cut")
    return records


def stated_macro_power(name):
    table = {}
    path = ROOT / "signoff" / f"{name}.toml"
    seen = set()
    while path is not None and path not in seen:
        seen.add(path)
        try:
            config = tomllib.loads(need(path).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        for cell, value in config.get("power", {}).get("macro_mw", {}).items():
            table.setdefault(cell, float(value))
        include = config.get("include")
        if isinstance(include, list):
            include = include[0] if include else None
        path = ROOT / include if include else None
    if not table:
        fail(f"no [power.macro_mw] table reached from signoff/{name}.toml")
    return table


def liberty_paths(run):
    path = need(run / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", path.read_text(), re.M)
    if not match:
        fail(f"{path}: no Liberty list")
    # The macro Liberty is read from the run folder, wherever the check wrote it.
    items = re.findall(r'"([^"]+)"', match.group(1))
    standard = [need(item) for item in items if not re.search(r"/macro\d+\.lib$", item)]
    macros = [need(run / "power" / Path(item).name) for item in items if re.search(r"/macro\d+\.lib$", item)]
    if not standard or not macros:
        fail(f"{path}: no standard-cell or macro Liberty")
    return standard, macros


# LIBERTY
def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:opening + match.start()]
    fail("unbalanced braces in a Liberty file")


def energy_scale(text, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(m?)V"', text)
    if not capacitance or not voltage:
        fail(f"{path}: no capacitance or voltage unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    if farads is None:
        fail(f"{path}: unknown capacitance unit {capacitance.group(2)}")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    return float(capacitance.group(1)) * farads * volts * volts


def clock_pin_energy(cell_text, scale):
    """Energy per transition in J of each clock pin: the mean of its internal_power tables."""
    energies = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        body = braced(cell_text, pin.start())
        if not re.search(r"\bclock\s*:\s*true\b", body):
            continue
        by_supply = defaultdict(list)
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            power = braced(body, group.start())
            supply = re.search(r"related_pg_pin\s*:\s*(\w+)", power)
            means = []
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", power)
                if table:
                    values = [float(value) for value in NUMBER.findall(table.group(1))]
                    means.append(sum(values) / len(values))
            if means:
                by_supply[supply.group(1) if supply else ""].append(sum(means) / len(means))
        energies[pin.group(1)] = scale * sum(sum(values) / len(values) for values in by_supply.values())
    return energies


def find_cell(text, cell):
    position = text.find(cell)
    while position >= 0:
        header = CELL.search(text, max(0, position - 16), position + len(cell) + 8)
        if header and header.group(1) == cell:
            return header.start()
        position = text.find(cell, position + 1)
    return -1


def read_clock_energies(paths, wanted):
    energies = {}
    left = set(wanted)
    for path in paths:
        if not left:
            break
        data = gzip.open(path).read() if path.suffix == ".gz" else path.read_bytes()
        text = data.decode("latin-1")
        scale = None
        for cell in sorted(left):
            start = find_cell(text, cell)
            if start < 0:
                continue
            scale = scale or energy_scale(text, path)
            energies[cell] = clock_pin_energy(braced(text, start), scale)
            left.discard(cell)
    if left:
        fail(f"no Liberty in the power check's list holds {', '.join(sorted(left))}")
    return energies


# NETLIST GRAPH
class Graph:
    def __init__(self, path):
        netlist = Netlist(need(path))
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (cell, connections) in netlist.instances.items():
            self.cells[name] = cell
            self.connections[name] = connections
            for pin, nets in connections.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)
        self.input_ports = {name for name, kind in netlist.port_bits.items() if kind == "input"}
        self.output_ports = {name for name, kind in netlist.port_bits.items() if kind == "output"}

    def net(self, instance, pin):
        nets = self.connections[instance].get(pin, [])
        return nets[0] if nets else None


# ONE RELEASE
class Release:
    def __init__(self, run, netlist, label):
        self.label = label
        self.run = Path(run)
        self.notes = []
        report_path = need(self.run / "report.json")
        report = json.loads(report_path.read_text())
        self.figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
            if not isinstance(self.figures.get(key), (int, float)):
                fail(f"{report_path}: no figure {key}")
        self.name = report.get("name") or fail(f"{report_path}: no level name")
        self.stated = stated_macro_power(self.name)

        # Netlist and the layout that was signed off
        netlist = Path(netlist)
        layout = need(netlist.with_suffix(".def"))
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            fail(f"{layout} is not the layout that {report_path} signed off")
        self.graph = Graph(netlist)

        self.power = read_instances(self.run / "power" / "instances.tsv")
        self.activity = read_activity(self.run / "activity" / "activity.tcl")
        standard_libs, macro_libs = liberty_paths(self.run)
        self.macro_energy = {}
        for path in macro_libs:
            text = path.read_text()
            scale = energy_scale(text, path)
            for cell in CELL.finditer(text):
                self.macro_energy[cell.group(1)] = clock_pin_energy(braced(text, cell.start()), scale)

        self.check_instances()
        self.shares = {}
        self.macro_pin_power = {}
        for name in self.macros:
            for pin, energy in self.macro_energy[self.graph.cells[name]].items():
                self.macro_pin_power[(name, pin)] = energy * self.rate(f"{name}.{pin}")
        self.frequency = self.rate(CORE_CLOCK) / 2
        self.trace_clocks()
        registers = {self.graph.cells[name] for name, pin in self.sinks if pin == "CLK"}
        self.register_energy = read_clock_energies(standard_libs, registers)
        self.group()
        self.classify_holds()
        self.assign_units()

    def rate(self, pin, duty=False):
        record = self.activity.get(pin)
        if record is None:
            fail(f"no activity for {pin}")
        return record[1] if duty else record[0]

    def edges(self, pin):
        """Rising edges of a clock pin per core cycle."""
        return self.rate(pin) / 2 / self.frequency

    def check_instances(self):
        graph = self.graph
        missing = [name for name in graph.cells if name not in self.power]
        if missing:
            fail(f"{len(missing)} netlist instances have no power line, {missing[0]} first")
        extra = [name for name in self.power if name not in graph.cells]
        if extra:
            fail(f"{len(extra)} power lines name no netlist instance, {extra[0]} first")
        for name, cell in graph.cells.items():
            if self.power[name][0] != cell:
                fail(f"{name} is {cell} in the netlist and {self.power[name][0]} in the power lines")
        self.macros = {name for name, cell in graph.cells.items() if cell in self.macro_energy}
        unread = {cell for cell in graph.cells.values() if cell in self.stated} - set(self.macro_energy)
        if unread:
            fail(f"the power check read no Liberty of {', '.join(sorted(unread))}")
        unstated = {graph.cells[name] for name in self.macros} - set(self.stated)
        if unstated:
            fail(f"no stated power for {', '.join(sorted(unstated))}")

    # CLOCK NETWORK
    def trace_clocks(self):
        graph = self.graph
        self.parent = {}
        self.tree_cells = set()
        self.gates = []
        self.sinks = []
        self.stray = []
        for port in CLOCKS:
            if port not in graph.input_ports:
                fail(f"the netlist has no clock port {port}")
            stack = [(port, port)]
            while stack:
                net, origin = stack.pop()
                for instance, pin in graph.loads[net]:
                    cell = graph.cells[instance]
                    if instance in self.parent or (instance, pin) in self.parent:
                        fail(f"the clock reaches {instance} twice")
                    if BUFFER.match(cell) and not HOLD.match(instance):
                        self.tree_cells.add(instance)
                    elif cell.startswith("ICG") and pin == "CLK":
                        self.gates.append(instance)
                    elif (is_register(cell) and pin == "CLK") or pin in self.macro_energy.get(cell, {}):
                        self.parent[(instance, pin)] = origin
                        self.sinks.append((instance, pin))
                        continue
                    else:
                        self.stray.append((instance, pin, origin))
                        continue
                    self.parent[instance] = origin
                    stack.extend((output, instance) for output in graph.outputs[instance])

        # Nearest gate above each sink, tree cell and gate
        self.gate_of = {}
        for node in list(self.parent):
            above = self.parent[node]
            while above not in CLOCKS and not graph.cells[above].startswith("ICG"):
                above = self.parent[above]
            self.gate_of[node] = above
        self.items_under = defaultdict(list)
        for item in self.sinks + self.gates:
            above = self.parent[item]
            while above in self.tree_cells:
                self.items_under[above].append(item)
                if graph.cells.get(self.parent[above], "").startswith("ICG"):
                    break
                above = self.parent[above]

        for gate in self.gates:
            output = graph.net(gate, "GCLK")
            if output is None or not graph.loads[output]:
                fail(f"clock gate {gate} drives nothing from GCLK")
            if not any(self.gate_of[item] == gate for item in self.sinks + self.gates):
                fail(f"clock gate {gate} reaches no register or macro clock pin")
            for instance, pin, origin in self.stray:
                above = origin
                while above not in CLOCKS and above != gate and not graph.cells[above].startswith("ICG"):
                    above = self.parent[above]
                if above == gate:
                    fail(f"the fan-out of clock gate {gate} reaches {instance}/{pin}, which is no clock pin")
        if self.stray:
            self.notes.append(f"{len(self.stray)} clock-net loads are no clock pin, {self.stray[0][0]}/{self.stray[0][1]} first")

    # GROUPS
    def group(self):
        graph = self.graph
        self.register_clock = {}
        self.groups = {}
        clocked = {name for name, pin in self.sinks if pin == "CLK"}
        for name, cell in graph.cells.items():
            if name in self.macros:
                continue
            internal = self.power[name][1]
            if name in self.gates:
                self.groups[name] = "clock gates"
            elif name in self.tree_cells:
                self.groups[name] = "clock tree buffers and inverters"
            elif PHYSICAL.match(cell):
                self.groups[name] = "fill and tap cells"
            elif SPARE.search(name):
                self.groups[name] = "spare cells"
            elif name in clocked:
                energy = self.register_energy[cell].get("CLK")
                if energy is None:
                    fail(f"{cell} has no clock pin CLK in its Liberty")
                self.register_clock[name] = min(energy * self.rate(f"{name}.CLK"), internal)
                self.groups[name] = "registers"
            elif is_register(cell):
                self.groups[name] = "registers"
                self.register_clock[name] = 0.0
            elif HOLD.match(name):
                self.groups[name] = "hold buffers"
            elif cell.startswith("BUF") or (BUFFER.match(cell) and "." not in name):
                self.groups[name] = "other buffers"
            else:
                self.groups[name] = "combinational logic"

    def register_loads(self, name):
        """Q or QN transitions per core cycle, a lower bound on the loads of a new value."""
        rates = [self.rate(f"{name}.{pin}") for pin in ("Q", "QN") if self.graph.net(name, pin)]
        return max(rates) / self.frequency if rates else 0.0

    def load_share(self, name):
        """Share of cycles in which the enable lets the register load, from its hold term, or None."""
        if name not in self.shares:
            self.shares[name] = self.find_load_share(name)
        return self.shares[name]

    def find_load_share(self, name):
        graph = self.graph
        net = graph.net(name, "D")
        source = graph.driver.get(net)
        while source and graph.cells[source[0]].startswith("BUF"):
            source = graph.driver.get(graph.net(source[0], "A"))
        if not source or not re.match(r"AO\d", graph.cells[source[0]]):
            return None
        own = {graph.net(name, "Q")}
        inverted = graph.net(name, "QN")
        for load, pin in graph.loads.get(inverted, []):
            if graph.cells[load].startswith("INV"):
                own.add(graph.net(load, "Y"))
        own.discard(None)
        terms = defaultdict(list)
        for pin, nets in graph.connections[source[0]].items():
            if pin not in OUTPUT_PINS:
                terms[pin[0]].extend(nets)
        for nets in terms.values():
            if own & set(nets):
                holds = sorted(set(nets) - own)
                if not holds:
                    return None
                # Distinct hold nets are taken as independent.
                share = 1.0
                for hold in holds:
                    load, pin = next(item for item in graph.loads[hold] if item[0] == source[0])
                    share *= self.rate(f"{load}.{pin}", duty=True)
                return 1.0 - share
        return None

    # HOLD BUFFERS
    def endpoint(self, cell):
        return cell in self.macro_energy or is_register(cell) or cell.startswith("ICG")

    def forward(self, start, through):
        graph = self.graph
        found = []
        seen = {start}
        frontier = [start]
        while frontier:
            instance = frontier.pop()
            for net in graph.outputs[instance]:
                if net in graph.output_ports:
                    found.append((net, "port", ""))
                for load, pin in graph.loads[net]:
                    if through(load):
                        if load not in seen:
                            seen.add(load)
                            frontier.append(load)
                    else:
                        found.append((load, graph.cells[load], pin))
        return found

    def sources(self, instance):
        graph = self.graph
        while True:
            driver = graph.driver.get(graph.net(instance, "A"))
            if not driver or not HOLD.match(driver[0]):
                break
            instance = driver[0]
        found = set()
        seen = set()
        frontier = [graph.net(instance, "A")]
        while frontier and len(seen) < 5000:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in graph.input_ports:
                found.add(net)
                continue
            driver = graph.driver.get(net)
            if not driver:
                continue
            if self.endpoint(graph.cells[driver[0]]):
                found.add(driver[0])
            else:
                frontier.extend(graph.inputs[driver[0]])
        return found

    def hold_cause(self, end, cell, pin, sources):
        graph = self.graph
        end_unit = unit(end) or ""
        if cell == "port":
            return "output ports"
        if cell in self.macro_energy:
            return "data into macros"
        if cell.startswith("ICG"):
            return "clock gate enables"
        if pin == "SE":
            return "scan enable"
        if pin == "SI":
            registers = [source for source in sources if source in graph.cells and is_register(graph.cells[source])]
            if not registers:
                return "scan in, from a chain port"
            if {"reader", "parse"} <= {unit(registers[0]).split(".")[0], end_unit.split(".")[0]}:
                return "scan in, reader and parse links"
            if self.gate_of.get((registers[0], "CLK")) != self.gate_of.get((end, "CLK")):
                return "scan in, links across gate branches"
            return "scan in, links within a gate branch"
        if "slot_data" in end and any("rec_data" in source for source in sources):
            return "data, reader rec_data to parse slot_data"
        if any(source.startswith("cand_") for source in sources if source in graph.input_ports):
            return "data, candidate inputs"
        return "data, other"

    def classify_holds(self):
        graph = self.graph
        self.hold_causes = defaultdict(lambda: [0.0, 0.0])
        self.hold_ends = {}
        for name in self.groups:
            if self.groups[name] != "hold buffers":
                continue
            ends = []
            for instance, cell, pin in self.forward(name, lambda load: HOLD.match(load)):
                if cell == "port" or self.endpoint(cell):
                    ends.append((instance, cell, pin))
                else:
                    ends.extend(self.forward(instance, lambda load: not self.endpoint(graph.cells[load])))
            if not ends:
                fail(f"hold buffer {name} reaches no register, macro or port")
            sources = self.sources(name)
            self.hold_ends[name] = ends
            total = self.power[name][4]
            for instance, cell, pin in ends:
                cause = self.hold_causes[self.hold_cause(instance, cell, pin, sources)]
                cause[0] += 1.0 / len(ends)
                cause[1] += total / len(ends)

    # UNITS
    def assign_units(self):
        graph = self.graph
        self.unit_share = {}
        for name in self.groups:
            own = unit(name)
            if SPARE.search(name):
                self.unit_share[name] = {"spare": 1.0}
            elif own:
                self.unit_share[name] = {own: 1.0}
            elif PHYSICAL.match(graph.cells[name]):
                self.unit_share[name] = {"fill and taps": 1.0}
            elif name in self.tree_cells:
                items = self.items_under[name]
                if any(item in self.gates for item in items) or not items:
                    self.unit_share[name] = {"clock root": 1.0}
                else:
                    counts = Counter(unit(item[0]) for item in items)
                    self.unit_share[name] = {key: value / len(items) for key, value in counts.items()}
            elif name in self.hold_ends:
                ends = self.hold_ends[name]
                counts = Counter(unit(end) or "ports" for end, _, _ in ends)
                self.unit_share[name] = {key: value / len(ends) for key, value in counts.items()}
            else:
                reached = self.forward(name, lambda load: "." not in load)
                counts = Counter(unit(load) for load, cell, _ in reached if cell != "port" and unit(load))
                if not counts:
                    above = graph.driver.get(graph.inputs[name][0]) if graph.inputs[name] else None
                    while above and "." not in above[0] and graph.inputs[above[0]]:
                        above = graph.driver.get(graph.inputs[above[0]][0])
                    counts = Counter({(unit(above[0]) if above and "." in above[0] else "ports"): 1})
                size = sum(counts.values())
                self.unit_share[name] = {key: value / size for key, value in counts.items()}


# REPORT TABLES
class Table:
    def __init__(self, title, key, columns, notes=(), compare=()):
        self.title = title
        self.key = key
        self.columns = columns
        self.compare = compare
        self.rows = []
        self.notes = list(notes)

    def add(self, label, *values):
        self.rows.append((label, list(values)))


FORMATS = {"mw": (1e3, 3), "pct": (100, 1), "off": (100, 3), "int": (1, 0), "ratio": (1, 3), "pj": (1e12, 4),
           "fj": (1e15, 4)}


def formatted(value, kind):
    if value is None:
        return "-"
    if kind not in FORMATS:
        return str(value)
    scale, places = FORMATS[kind]
    text = f"{value * scale:.{places}f}"
    return text.lstrip("-") if float(text) == 0 else text


def difference(first, second, kind):
    if first is None or second is None or kind == "text":
        return None
    return second - first


def render(table):
    header = [table.key] + [name for name, _ in table.columns]
    body = [[label] + [formatted(value, kind) for value, (_, kind) in zip(values, table.columns)]
            for label, values in table.rows]
    text = [column + 1 for column, (_, kind) in enumerate(table.columns) if kind == "text"]
    return layout(table, [header], body, text)


def render_pair(first, second):
    columns = first.columns
    labels = [label for label, _ in first.rows]
    labels += [label for label, _ in second.rows if label not in labels]
    values = [dict(first.rows), dict(second.rows)]
    compared = [index for index, (name, kind) in enumerate(columns)
                if kind != "text" and (not first.compare or name in first.compare)]
    texts = [index for index, (_, kind) in enumerate(columns) if kind == "text"]
    body = []
    if len(compared) <= 3:
        header = [first.key]
        for index in compared:
            header += [f"{columns[index][0]} {args.label}", f"{columns[index][0]} {args.label2}", "change"]
        header += [columns[index][0] for index in texts]
        for label in labels:
            row = [label]
            for index in compared:
                kind = columns[index][1]
                pair = [side[label][index] if label in side else None for side in values]
                row += [formatted(pair[0], kind), formatted(pair[1], kind),
                        formatted(difference(pair[0], pair[1], kind), kind)]
            side = values[1] if label in values[1] else values[0]
            row += [formatted(side[label][index], "text") for index in texts]
            body.append(row)
        return layout(first, [header], body, range(len(header) - len(texts), len(header)),
                      paired_notes(first, second))
    header = [first.key, "figure", args.label, args.label2, "change"]
    for label in labels:
        for position, index in enumerate(compared):
            name, kind = columns[index]
            pair = [side[label][index] if label in side else None for side in values]
            body.append([label if position == 0 else "", name, formatted(pair[0], kind),
                         formatted(pair[1], kind), formatted(difference(pair[0], pair[1], kind), kind)])
    return layout(first, [header], body, (1,), paired_notes(first, second))


def paired_notes(first, second):
    notes = []
    for index in range(max(len(first.notes), len(second.notes))):
        pair = [table.notes[index] if index < len(table.notes) else None for table in (first, second)]
        if pair[0] == pair[1]:
            notes.append(pair[0])
        else:
            notes += [f"{label}: {note}" for label, note in zip((args.label, args.label2), pair) if note]
    return notes


def layout(table, header, body, text=(), notes=None):
    widths = [max(len(row[column]) for row in header + body) for column in range(len(header[0]))]
    lines = [table.title, "-" * len(table.title)]
    for row in header + body:
        cells = [cell.ljust(width) if column == 0 or column in text else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += table.notes if notes is None else notes
    return "\n".join(lines) + "\n"


# BREAKDOWN
def breakdown(release):
    power = release.power
    figures = release.figures
    tables = []

    # Totals
    macro_instance = sum(power[name][4] for name in release.macros)
    macro_internal = sum(power[name][1] for name in release.macros)
    stated = sum(release.stated[power[name][0]] for name in release.macros) * 1e-3
    instances = sum(line[4] for line in power.values())
    standard = instances - macro_instance
    leakage = sum(line[3] for line in power.values())
    standard_leakage = leakage - sum(power[name][3] for name in release.macros)
    workload = instances + stated
    totals = Table("Totals", "figure", [("mW", "mw"), ("report mW", "mw"), ("off %", "off"), ("of total %", "pct")],
                   [f"The sign-off power check ran at TT with the workload's activity, and the core clock is "
                    f"{release.frequency / 1e6:.0f} MHz by that activity."], ("mW", "of total %"))
    # The stated power has no figure of its own, so it is held to the macro figure less the instances.
    reconciled = [
        ("workload power", workload, figures["power_mw"] * 1e-3),
        ("macro stated power", stated, figures["macro_power_mw"] * 1e-3 - macro_instance),
        ("macro instance power", macro_instance, figures["macro_power_mw"] * 1e-3 - stated),
        ("standard-cell power", standard, (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3),
        ("leakage, all instances", leakage, figures["leakage_power_mw"] * 1e-3),
        ("internal, all instances", sum(line[1] for line in power.values()), figures["internal_power_mw"] * 1e-3),
        ("switching, all instances", sum(line[2] for line in power.values()), figures["switching_power_mw"] * 1e-3),
    ]
    for label, value, reported in reconciled:
        off = (value - reported) / reported if reported else (0.0 if value == 0 else float("inf"))
        if abs(off) > 0.001:
            fail(f"{release.label}: {label} is {mw(value):.3f} mW against {mw(reported):.3f} mW in report.json")
        totals.add(label, value, reported, off, value / workload)
        if label == "macro instance power":
            clock_pins = sum(release.macro_pin_power.values())
            totals.add("macro clock pins", clock_pins, None, None, clock_pins / workload)
    totals.add("leakage, standard cells", standard_leakage, None, None, standard_leakage / workload)
    tables.append(totals)

    # Macro clock pins
    pins = Table("Macro clock pins", "macro clock pin",
                 [("transitions/cycle", "ratio"), ("edges/cycle", "ratio"), ("pJ/transition", "pj"),
                  ("mW", "mw"), ("of total %", "pct")],
                 ["Edges per cycle are the rising edges per core cycle, half the transitions. The activity's duty "
                  "field of a clock pin is its high time, half of that again."], ("edges/cycle", "mW"))
    clock_pins = 0.0
    for (name, pin), value in sorted(release.macro_pin_power.items()):
        key = f"{name}.{pin}"
        clock_pins += value
        pins.add(key, release.rate(key) / release.frequency, release.edges(key),
                 release.macro_energy[power[name][0]][pin], value, value / workload)
    pins.add("all macro clock pins", None, None, None, clock_pins, clock_pins / workload)
    off = (clock_pins - macro_internal) / macro_internal
    if abs(off) > 0.02:
        fail(f"{release.label}: the macro clock pins give {mw(clock_pins):.3f} mW against "
             f"{mw(macro_internal):.3f} mW of macro internal power")
    pins.notes.append(f"Their sum is {(off) * 100:+.2f}% off the macros' internal power ({mw(macro_internal):.3f} mW). "
                      f"The rest of the macro instance power is leakage "
                      f"({mw(sum(power[name][3] for name in release.macros)):.3f} mW), output switching and input pins.")
    tables.append(pins)

    # Standard-cell groups
    sums = defaultdict(float)
    counts = Counter()
    for name, group in release.groups.items():
        counts[group] += 1
        if group == "registers":
            clock = release.register_clock[name]
            sums["register clock pins"] += clock
            sums["register data"] += power[name][4] - clock
        else:
            sums[group] += power[name][4]
    counts["register clock pins"] = counts["register data"] = counts.pop("registers")
    groups = Table("Standard cells by group", "group",
                   [("cells", "int"), ("mW", "mw"), ("of cells %", "pct"), ("of total %", "pct")],
                   ["A register's clock pin takes the mean of the TT internal_power tables of its CLK pin "
                    "(every when state and slew, rise and fall averaged, the VDD and VSS groups added) times the "
                    "pin's transitions, capped at the register's internal power. Register data is the rest of "
                    "the register's power."], ("cells", "mW", "of cells %"))
    order = ["clock tree buffers and inverters", "clock gates", "register clock pins", "register data",
             "hold buffers", "other buffers", "combinational logic", "spare cells", "fill and tap cells"]
    for group in order:
        groups.add(group, counts[group], sums[group], sums[group] / standard, sums[group] / workload)
    if abs(sum(sums.values()) - standard) > 1e-9 * standard + 1e-12:
        fail(f"{release.label}: the groups hold {mw(sum(sums.values())):.3f} of {mw(standard):.3f} mW")
    groups.add("all standard cells", sum(counts[group] for group in order if group != "register data"),
               standard, 1.0, standard / workload)
    clock_figure = figures.get("clock_power_mw")
    if isinstance(clock_figure, (int, float)):
        groups.notes.append(f"For reference, report.json gives {clock_figure:.3f} mW of clock power against "
                            f"{mw(sums['clock tree buffers and inverters'] + sums['clock gates']):.3f} mW in "
                            f"the tree and gates here.")
    sequential_figure = figures.get("sequential_power_mw")
    if isinstance(sequential_figure, (int, float)):
        groups.notes.append(f"It gives {sequential_figure:.3f} mW of sequential power against "
                            f"{mw(sums['register clock pins'] + sums['register data']):.3f} mW in the registers.")
    tables.append(groups)

    energies = Table("Register clock pins by cell", "cell",
                     [("registers", "int"), ("capped", "int"), ("fJ/transition", "fj"), ("edges/cycle", "ratio"),
                      ("mW", "mw"), ("of cells %", "pct")],
                     ["Capped registers drew less internal power than their clock pin estimate, so they take "
                      "their internal power. Edges per cycle are the mean over the registers."], ("registers", "mW"))
    by_cell = defaultdict(list)
    for name in release.register_clock:
        if (name, "CLK") in release.gate_of:
            by_cell[release.graph.cells[name]].append(name)
    for cell, names in sorted(by_cell.items()):
        energy = release.register_energy[cell]["CLK"]
        capped = sum(1 for name in names if release.register_clock[name] < energy * release.rate(f"{name}.CLK"))
        value = sum(release.register_clock[name] for name in names)
        energies.add(cell, len(names), capped, energy,
                     sum(release.edges(f"{name}.CLK") for name in names) / len(names), value, value / standard)
    tables.append(energies)

    holds = Table("Hold buffers by cause", "cause", [("buffers", "int"), ("mW", "mw"), ("of cells %", "pct")],
                  ["A buffer ahead of a fan-out is shared out equally between the endpoints behind it."],
                  ("buffers", "mW"))
    for cause, (count, value) in sorted(release.hold_causes.items(), key=lambda item: -item[1][1]):
        holds.add(cause, count, value, value / standard)
    holds.add("all hold buffers", sum(item[0] for item in release.hold_causes.values()), sums["hold buffers"],
              sums["hold buffers"] / standard)
    tables.append(holds)

    # Units
    unit_power = defaultdict(float)
    unit_clock = defaultdict(float)
    unit_tree = defaultdict(float)
    unit_macro = defaultdict(float)
    for name, share in release.unit_share.items():
        for key, part in share.items():
            unit_power[key] += power[name][4] * part
            if name in release.register_clock:
                unit_clock[key] += release.register_clock[name] * part
            if name in release.tree_cells:
                unit_tree[key] += power[name][4] * part
    for name in release.macros:
        unit_macro[unit(name)] += power[name][4]
    units = Table("Standard cells by unit", "unit",
                  [("mW", "mw"), ("of cells %", "pct"), ("register clock mW", "mw"), ("register clock %", "pct"),
                   ("clock tree mW", "mw"), ("macro instances mW", "mw")],
                  ["Cells outside the hierarchy (repair, hold and clock buffers) go to the units of the loads "
                   "they drive. Clock buffers that reach a gate are the clock root. Register clock % is the "
                   "share of the unit's own power."], ("mW", "register clock mW", "clock tree mW"))
    for key in sorted(set(unit_power) | set(unit_macro), key=lambda item: -unit_power[item]):
        units.add(key, unit_power[key], unit_power[key] / standard, unit_clock[key],
                  unit_clock[key] / unit_power[key] if unit_power[key] else None, unit_tree[key], unit_macro[key])
    tables.append(units)

    # Clock gates and their registers
    gates = Table("Clock gates and the registers behind them", "gate",
                  [("edges/cycle", "ratio"), ("ENA duty", "ratio"), ("registers", "int"), ("macro pins", "int"),
                   ("clock pins mW", "mw"), ("leaf buffers mW", "mw"), ("gate mW", "mw"),
                   ("loads/cycle", "ratio"), ("loads/edge", "ratio"), ("with enable", "int"),
                   ("enable share", "ratio")],
                  ["Loads per cycle are the mean Q or QN transitions per core cycle of the registers, a lower "
                   "bound on their loads of a new value. Enable share is the mean share of cycles in which a "
                   "register's enable lets it load, read from the hold term of its input mux for the registers "
                   "counted under with enable.",
                   "The ungated rows hold the registers and buffers that hang on the clock ports directly."],
                  ("edges/cycle", "registers", "clock pins mW", "leaf buffers mW", "loads/edge", "enable share"))
    for gate in sorted(release.gates, key=gate_label) + list(CLOCKS):
        registers = [item[0] for item in release.sinks if release.gate_of[item] == gate and item[1] == "CLK"]
        macro_pins = [item for item in release.sinks if release.gate_of[item] == gate and item[1] != "CLK"]
        edges = release.edges(f"{gate}.GCLK") if gate not in CLOCKS else release.edges(gate)
        enable = release.rate(f"{gate}.ENA", duty=True) if gate not in CLOCKS else None
        statistics = bank(release, registers, edges)
        clock = statistics["clock"] + sum(release.macro_pin_power[item] for item in macro_pins)
        gates.add(gate_label(gate), edges, enable, len(registers), len(macro_pins), clock, statistics["leaf"],
                  power[gate][4] if gate not in CLOCKS else None, statistics["loads"], statistics["ratio"],
                  statistics["found"], statistics["enable"])
    tables.append(gates)

    # Register banks of the plan
    price_flops = [name for name in release.register_clock
                   if name.startswith("u_core.u_parse.") and any(word in name for word in PRICE_TABLES)]
    slots = [name for name in release.register_clock if FIFO_SLOT.match(name)]
    if not price_flops or not slots:
        fail(f"{release.label}: no price-table flops or no FIFO slot flops in the netlist")
    write_register = [name for name in release.register_clock if name.split("$")[0] == TABLE_WRITE]
    if len(write_register) != 1:
        fail(f"{release.label}: the table write register {TABLE_WRITE} is not found once")
    if release.graph.net(write_register[0], "Q"):
        table_write = release.rate(f"{write_register[0]}.Q", duty=True)
    else:
        table_write = 1.0 - release.rate(f"{write_register[0]}.QN", duty=True)
    slot_shares = defaultdict(list)
    for name in slots:
        share = release.load_share(name)
        if share is not None:
            slot_shares[int(FIFO_SLOT.match(name).group(1))].append(share)
    notes = [f"Leaf buffers are shared out by the bank's part of the clock pins below each buffer. Edges are the "
             f"mean over the bank. The tables' write share is the duty of {write_register[0]}."]
    if slot_shares:
        # Exactly two slots are loaded in every cycle in which write_open is high.
        write_open = sum(sum(values) / len(values) for values in slot_shares.values()) / 2
        notes.append(f"The slots' write_open share is half the sum over the {len(slot_shares)} slots of their "
                     f"mean load enable share.")
    else:
        write_open = bank(release, slots)["loads"]
        notes.append("No slot shows the hold term of its load enable, so the slots' write share is their mean "
                     "Q toggle share, a lower bound.")
    banks = Table("Register banks named in the plan", "bank",
                  [("registers", "int"), ("edges/cycle", "ratio"), ("clock pins mW", "mw"),
                   ("leaf buffers mW", "mw"), ("loads/cycle", "ratio"), ("loads/edge", "ratio"),
                   ("with enable", "int"), ("enable share", "ratio"), ("bank write share", "ratio")],
                  [" ".join(notes)],
                  ("registers", "edges/cycle", "clock pins mW", "leaf buffers mW", "bank write share"))
    statistics = {}
    for label, flops, share in (("code price tables", price_flops, table_write), ("FIFO slots", slots, write_open)):
        figures_of = bank(release, flops)
        edges = figures_of["edges"]
        figures_of["share"] = share
        statistics[label] = figures_of
        banks.add(label, len(flops), edges, figures_of["clock"], figures_of["leaf"], figures_of["loads"],
                  figures_of["ratio"], figures_of["found"], figures_of["enable"], share)
    tables.append(banks)

    # Other register groups that could be gated
    named = defaultdict(list)
    for name in release.register_clock:
        if release.load_share(name) is not None:
            named[re.sub(r"\[\d+\]", "", name.split("$")[0])].append(name)
    candidates = []
    for name, flops in named.items():
        if all((flop, "CLK") in release.gate_of for flop in flops):
            figures_of = bank(release, flops)
            saving = above(figures_of["clock"] + figures_of["leaf"], figures_of["enable"], figures_of["edges"])
            candidates.append((saving, name, len(flops), figures_of["edges"], figures_of))
    groups_table = Table("Register groups with a load enable, by the clock power above their enable share",
                         "register", [("registers", "int"), ("edges/cycle", "ratio"), ("enable share", "ratio"),
                                      ("clock pins mW", "mw"), ("leaf buffers mW", "mw"), ("above enable mW", "mw")],
                         ["A group holds the bits of one register whose hold term is found. Above enable is the "
                          "clock pin and leaf buffer power of the edges in which the enable is low. The twelve "
                          "largest groups are listed."], ("enable share", "above enable mW"))
    for saving, name, count, edges, figures_of in sorted(candidates, key=lambda item: -item[0])[:12]:
        groups_table.add(name, count, edges, figures_of["enable"], figures_of["clock"], figures_of["leaf"], saving)
    tables.append(groups_table)

    # Window macros
    windows = Table("Window macros: read and write enables against the clock", "window macro",
                    [("rclk edges/cycle", "ratio"), ("ren_in duty", "ratio"), ("wclk edges/cycle", "ratio"),
                     ("wen_in duty", "ratio"), ("rclk mW", "mw"), ("wclk mW", "mw")],
                    compare=("rclk edges/cycle", "ren_in duty", "wclk edges/cycle", "rclk mW", "wclk mW"))
    read_lever = write_lever = 0.0
    for name in sorted(release.macros):
        if not WINDOW.match(name):
            continue
        read_edges, write_edges = release.edges(f"{name}.rclk"), release.edges(f"{name}.wclk")
        read_duty = release.rate(f"{name}.ren_in", duty=True)
        write_duty = release.rate(f"{name}.wen_in", duty=True)
        read_power, write_power = release.macro_pin_power[(name, "rclk")], release.macro_pin_power[(name, "wclk")]
        windows.add(name, read_edges, read_duty, write_edges, write_duty, read_power, write_power)
        read_lever += above(read_power, read_duty, read_edges)
        write_lever += above(write_power, write_duty, write_edges)
    tables.append(windows)

    other_macros = 0.0
    for (name, pin), value in release.macro_pin_power.items():
        enable = f"{name}.ce_in"
        if not WINDOW.match(name) and enable in release.activity:
            other_macros += above(value, release.rate(enable, duty=True), release.edges(f"{name}.{pin}"))

    # Levers
    causes = release.hold_causes
    scan_padding = causes.get("scan in, links across gate branches", [0, 0.0])[1]
    reader_parse = (causes.get("data, reader rec_data to parse slot_data", [0, 0.0])[1]
                    + causes.get("scan in, reader and parse links", [0, 0.0])[1])
    prices = statistics["code price tables"]
    fifo = statistics["FIFO slots"]
    ranked = [
        ("window read clocks to the read duty", read_lever,
         "a read gate of its own stops every rclk edge without ren_in: rclk mW x (1 - ren_in duty / edges)"),
        ("window write clocks to the write duty", write_lever,
         "a write gate of its own stops every wclk edge without wen_in: wclk mW x (1 - wen_in duty / edges)"),
        ("code price table clock", above(prices["clock"] + prices["leaf"], prices["share"], prices["edges"]),
         "a gate opened by table writes and reset: (clock pins + leaf buffers) x (1 - write share / edges)"),
        ("FIFO slot clock, one gate on write_open", above(fifo["clock"] + fifo["leaf"], fifo["share"], fifo["edges"]),
         "a gate opened by write_open: (clock pins + leaf buffers) x (1 - write_open share / edges)"),
        ("FIFO slot clock, one gate per slot",
         above(fifo["clock"] + fifo["leaf"], fifo["loads"] if fifo["enable"] is None else fifo["enable"], fifo["edges"]),
         "a gate per slot opened by its load enable: (clock pins + leaf buffers) x (1 - enable share / edges)"),
        ("hold buffers, scan padding across gate branches", scan_padding,
         "chains ordered by gate branch and then location need no padding on links between branches"),
        ("hold buffers, reader to parse", reader_parse,
         "a later reader branch removes the rec_data to slot_data buffers and the reader and parse scan padding"),
        ("other macro clocks to their enable duty", other_macros,
         "every clk edge without ce_in on the segment buffers, literal price and trace store is stopped"),
        ("clock tree buffers and inverters (ceiling)", sums["clock tree buffers and inverters"],
         "the whole tree, of which a rebuild with fewer or smaller buffers recovers only a part"),
    ]
    lever_table = Table("Levers, largest first", "lever", [("mW", "mw"), ("of total %", "pct"), ("assumption", "text")],
                        compare=("mW",))
    for label, value, assumption in sorted(ranked, key=lambda item: -item[1]):
        lever_table.add(label, value, value / workload, assumption)
    tables.append(lever_table)
    return tables


def above(power, share, edges):
    """Power of the clock edges in which the enable is low."""
    return power * max(0.0, 1 - share / edges) if edges else 0.0


def gate_label(gate):
    if gate in CLOCKS:
        return f"{gate}, ungated"
    return re.sub(r"(\.u_gate)?\.u_icg$", "", gate)


def bank(release, registers, edges=None):
    chosen = set(registers)
    clock = sum(release.register_clock[name] for name in registers)
    if edges is None:
        edges = sum(release.edges(f"{name}.CLK") for name in registers) / len(registers)
    leaf = 0.0
    for cell in release.tree_cells:
        items = release.items_under[cell]
        if items:
            leaf += release.power[cell][4] * sum(1 for item in items if item[0] in chosen) / len(items)
    loads = [release.register_loads(name) for name in registers]
    mean = sum(loads) / len(loads) if loads else None
    shares = [share for share in (release.load_share(name) for name in registers) if share is not None]
    return {"clock": clock, "leaf": leaf, "loads": mean, "edges": edges,
            "ratio": mean / edges if mean is not None and edges else None,
            "found": len(shares), "enable": sum(shares) / len(shares) if shares else None}


# MAIN
first = Release(args.run, args.netlist, args.label)
sections = breakdown(first)
title = f"Workload power breakdown of {args.label} ({first.name})"
if args.compare:
    second = Release(args.compare, args.netlist2, args.label2)
    pairs = breakdown(second)
    title = f"Workload power breakdown of {args.label} ({first.name}) against {args.label2} ({second.name})"
    text = "\n".join(render_pair(one, two) for one, two in zip(sections, pairs))
    notes = first.notes + second.notes
else:
    text = "\n".join(render(table) for table in sections)
    notes = first.notes
text = title + "\n\n" + "".join(f"Note: {note}\n" for note in notes) + ("\n" if notes else "") + text
if args.out:
    Path(args.out).write_text(text)
print(text, end="")
