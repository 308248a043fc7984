import json
import re
import subprocess
from pathlib import Path

UPF_READER = Path(__file__).with_name("upf_commands.tcl")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class Unreadable(Exception):
    pass


# UPF

def read_upf(path):
    """Each command of a UPF file as a list of words, as Tcl evaluates it."""
    result = subprocess.run(["tclsh", str(UPF_READER), str(path)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
    commands = [json.loads(line) for line in result.stdout.splitlines() if line.strip()]
    if not commands:
        raise Unreadable(f"{path}: no UPF commands")
    return commands


def options(words):
    """Options of one command as {flag: [values]}, with the positional words under ''."""
    found = {"": []}
    position = 1
    while position < len(words):
        word = words[position]
        if word.startswith("-") and not re.fullmatch(r"-?\d+", word):
            value = words[position + 1] if position + 1 < len(words) and not words[position + 1].startswith("-") else None
            found.setdefault(word, []).append(value)
            position += 2 if value is not None else 1
        else:
            found[""].append(word)
            position += 1
    return found


def tcl_list(text):
    """Split a Tcl list into its elements."""
    elements = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return elements
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while position < length and depth:
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            if depth:
                raise Unreadable(f"unbalanced braces in a list: {text[:80]}")
            elements.append(text[start:position - 1])
        elif text[position] == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            elements.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < length and not text[end].isspace():
                end += 1
            elements.append(text[position:end])
            position = end


def upf_name(name):
    """A netlist name as a UPF element: escaped names keep the backslash and the closing space."""
    if PLAIN_NAME.fullmatch(name):
        return name
    return "{\\" + name + " }"


def upf_pin(instance, pin):
    if PLAIN_NAME.fullmatch(instance):
        return f"{instance}/{pin}"
    return "{\\" + instance + " /" + pin + "}"


def netlist_name(element):
    """The netlist's own name of a UPF element, and the pin if it names one."""
    if element.startswith("\\"):
        name, _, rest = element[1:].partition(" ")
        pin = rest[1:] if rest.startswith("/") else None
        if rest and pin is None:
            raise Unreadable(f"unread UPF element {element!r}")
        return name, pin
    name, _, pin = element.partition("/")
    return name, pin or None


# LEF

def lef_masters(paths):
    """Direction and use of every pin of every macro in the given LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = master.setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None:
                    pin = None
    if not masters:
        raise Unreadable("no macros in the LEF files")
    return masters


def platform_lefs(platform):
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{name}.lef" for name in
             ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
    for path in lefs:
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
    return lefs
