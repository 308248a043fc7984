#!/usr/bin/env python3
"""Put the routed changed nets of the scratch layout into the patched layout's DEF."""
import argparse
import re
from pathlib import Path


def net_entries(text):
    """The NETS section's entries by net name, each as its text, and the section's span."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    body = text[start.end():end]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        entries[name] = match.group(0)
        order.append(name)
    return entries, order, start, end


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = Path(args.patched).read_text()
routed = Path(args.routed).read_text()
changed = [line.strip().replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()]
entries, order, start, end = net_entries(patched)
routed_entries, _, _, _ = net_entries(routed)

missing = [name for name in changed if name not in entries or name not in routed_entries]
if missing:
    raise SystemExit(f"changed nets missing from a DEF: {missing[:5]}")


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]))


unrouted = []
for name in changed:
    if pins(entries[name]) != pins(routed_entries[name]):
        raise SystemExit(f"{name} connects other pins in the scratch layout")
    if len(pins(routed_entries[name])) > 1 and "ROUTED" not in routed_entries[name]:
        unrouted.append(name)
    entries[name] = routed_entries[name]
if unrouted:
    raise SystemExit(f"changed nets left unrouted: {unrouted[:5]}")

body = "\n".join(entries[name] for name in order) + "\n"
Path(args.out).write_text(patched[:start.end()] + body + patched[end:])
print(f"{len(changed)} changed nets spliced into {len(order)} nets")
