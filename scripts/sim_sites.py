#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_db import Netlist, cell_directions, read_def

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--iso-flop", default="u_power.u_power_clk.iso$_DFF_P_")
parser.add_argument("--probe-clamp", default="u_iso.u_seq_valid.g_bit[0].g_zero.u_clamp")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# SCAN CHAINS
chains = {}
iso_site = None
for line in Path(args.chains).read_text().splitlines():
    header = re.match(r"chain (\d+) (\S+) (\S+) length (\d+) inverting ([01])$", line)
    if header:
        chain = int(header.group(1))
        chains[chain] = (int(header.group(4)), int(header.group(5)))
        continue
    flop = re.match(r"(\d+) ([01]) (\S+)$", line)
    if flop and flop.group(3) == args.iso_flop:
        iso_site = (chain, int(flop.group(1)))
    elif line.strip() and not flop:
        sys.exit(f"FAIL  unparsed line in {args.chains}: {line}")
if sorted(chains) != list(range(10)):
    sys.exit(f"FAIL  {args.chains} holds chains {sorted(chains)}, not 0 to 9")
if iso_site is None:
    sys.exit(f"FAIL  {args.iso_flop} is in no chain")

# SWITCHED-DOMAIN OUTPUTS
netlist = Netlist(args.netlist)
components, supplies, _ = read_def(args.def_file)
directions = cell_directions(args.models)
forces = []
flops = []
for name, (cell, pins) in sorted(netlist.instances.items()):
    if supplies.get(name, {}).get("VDD") != "VDD_SW":
        continue
    if re.match(r"(SDF|DFF)", cell):
        flops.append(f"dut.{reference(name)}.QN")
    for pin in pins:
        if directions.get(cell, {}).get(pin) == "output":
            forces.append(f"dut.{reference(name)}.{pin}")
if len(forces) < 1000:
    sys.exit(f"FAIL  only {len(forces)} switched-domain outputs found")

# MACRO ACCESS
# Each macro's own pins are sampled at its own clock edge, as its model samples them, and a
# cycle with an unknown enable or address counts for nothing.
MACROS = {"fakeram_256x128": 256, "fakeram_256x64": 256, "fakeram7_256x32": 256, "fakeregfile_64x64": 64}
macros = sorted((name, cell) for name, (cell, _) in netlist.instances.items() if cell in MACROS)
if not macros:
    sys.exit(f"FAIL  no macro of {', '.join(MACROS)} in {args.netlist}")
monitors = []
for index, (name, cell) in enumerate(macros):
    site = f"dut.{reference(name)}"
    written = f"macro_written_{index}"
    read = f"macro_read_{index}"
    depth = MACROS[cell]
    monitors += [f"bit [{depth - 1}:0] {written} = '0;",
                 f"bit [{depth - 1}:0] {read} = '0;"]
    if cell == "fakeregfile_64x64":
        monitors += [f"always @(posedge {site}.wclk)",
                     f"  if ({site}.wen_in === 1'b1 && !$isunknown({site}.waddr_in)) {written}[{site}.waddr_in] = 1'b1;",
                     f"always @(posedge {site}.rclk)",
                     f"  if ({site}.ren_in === 1'b1 && !$isunknown({site}.raddr_in)) {read}[{site}.raddr_in] = 1'b1;"]
    else:
        monitors += [f"always @(posedge {site}.clk)",
                     f"  if ({site}.ce_in === 1'b1 && !$isunknown({{{site}.we_in, {site}.addr_in}})) begin",
                     f"    if ({site}.we_in) {written}[{site}.addr_in] = 1'b1;",
                     f"    else {read}[{site}.addr_in] = 1'b1;",
                     "  end"]
    monitors.append("")
monitors.append("final begin")
for index, (name, cell) in enumerate(macros):
    depth = MACROS[cell]
    monitors.append(f'  $display("BIST_MACRO {name} {cell} written %0d of {depth} read %0d of {depth}", '
                    f"$countones(macro_written_{index}), $countones(macro_read_{index}));")
monitors.append("end")

# INCLUDE FOR THE BENCH
lines = [f"localparam int CHAIN_LENGTH [10] = '{{{', '.join(str(chains[k][0]) for k in range(10))}}};",
         f"localparam bit CHAIN_INVERTS [10] = '{{{', '.join(str(chains[k][1]) for k in range(10))}}};",
         f"localparam int ISO_CHAIN = {iso_site[0]};",
         f"localparam int ISO_POSITION = {iso_site[1]};",
         f"wire iso_flop_qn = dut.{reference(args.iso_flop)}.QN;",
         f"wire clamp_input_probe = dut.{reference(args.probe_clamp)}.A;",
         f"localparam int SWITCHED_OUTPUTS = {len(forces)};",
         "",
         "task automatic rail_off_force();"]
lines += [f"  force {site} = 'x;" for site in forces]
lines += ["endtask", "", "task automatic rail_off_release();"]
lines += [f"  release {site};" for site in forces]
lines += ["endtask", "", "function automatic int unknown_flops();", "  int count = 0;"]
lines += [f"  count += int'($isunknown({site}));" for site in flops]
lines += ["  return count;", "endfunction", f"localparam int SWITCHED_FLOPS = {len(flops)};"]
lines += [""] + monitors
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"{len(forces)} switched-domain outputs, isolation flop at chain {iso_site[0]} position {iso_site[1]}, "
      f"{len(macros)} macros monitored")
