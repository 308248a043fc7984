#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VARIANTS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True)
args = parser.parse_args()

models = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
if len(models) < 5:
    sys.exit(f"FAIL  cell models missing in {args.models}")

# KIT MODULES
# The kit's models read delayed_* copies of their inputs, which only the timing checks of the
# specify blocks drive. The simulation runs without them, so each copy is joined to its pin.
text = "\n".join(path.read_text() for path in models)
text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


def join_pins(match):
    names = re.findall(r"delayed_(\w+)", match.group(0))
    joins = [f"\tassign delayed_{name} = {name};" for name in names if "__" not in name]
    return match.group(0) + "\n" + "\n".join(joins)


text = re.sub(r"^\s*wire\s+delayed_[^;]*;", join_pins, text, flags=re.M)

primitives = re.findall(r"(`ifdef\s+\w+\s*`else\s*`define\s+\w+\s*primitive\b.*?endprimitive\s*`endif)", text, flags=re.S)
modules = {}
for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
    modules.setdefault(match.group(1), match.group(0))

# Fill, tap and decap cells have no pins.
for name in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
    modules.setdefault(name, f"module {name}_ASAP7_75t_R;\nendmodule")

# THRESHOLD VARIANTS
# The kit ships RVT models alone, and the other threshold voltages share their function.
out = ["`timescale 1ns/1ps", "`celldefine"]
out += primitives
for name, body in sorted(modules.items()):
    for variant in VARIANTS:
        out.append(body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{variant}", 1))
out.append("`endcelldefine")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n\n".join(out) + "\n")
print(f"{len(modules)} cells, {len(primitives)} primitives, written to {args.out}")
