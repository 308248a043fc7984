import re
from pathlib import Path

DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [plain(part.strip()) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)]


def cell_directions(paths):
    """Pin directions of every module in the given model files, ANSI headers included."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\w+)", body)
            if not header:
                continue
            pins = {}
            current = None
            for token in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;()]", body[header.end():]):
                if token in ("input", "output", "inout"):
                    current = token
                elif token in (";", ")"):
                    current = None
                elif current and token not in ("reg", "wire", "logic", "signed") and not token.startswith("["):
                    pins[token] = current
            directions[header.group(1)] = pins
    return directions


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.port_bits = {}
        for direction, body in DIRECTION.findall(text.split(");", 1)[1].split("wire", 1)[0]):
            width = re.search(r"\[(\d+):(\d+)\]", body)
            names = [n for n in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", " ", body)) if n]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(low, high + 1):
                        self.port_bits[f"{name}[{bit}]"] = direction
                else:
                    self.port_bits[name] = direction
        self.instances = {}
        body = text.split("\n wire", 1)[-1]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "assign", "endmodule", "input", "output")):
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, name, pins = match.groups()
            connections = {pin: split_nets(nets) for pin, nets in PIN.findall(pins)}
            self.instances[plain(name)] = (cell, connections)
        if not self.instances:
            raise ValueError(f"no instances read from {path}")


def read_def(path):
    """Components with their origin and the supply net of each, and the PD_AO fence."""
    components = {}
    supply = {}
    region = None
    section = None
    current_net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                fence = re.match(r"\s*- PD_AO \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if fence:
                    region = tuple(int(value) for value in fence.groups())
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "specialnets":
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    current_net = head.group(1)
                elif re.match(r"\s*\+", line):
                    current_net = None
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance != "PIN" and current_net:
                        supply.setdefault(instance.replace("\\", ""), {})[pin] = current_net
    if region is None:
        raise ValueError(f"no PD_AO region in {path}")
    return components, supply, region
