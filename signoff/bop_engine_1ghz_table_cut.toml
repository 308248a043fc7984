# Release 1.4 is the metal-only fix of ERROR.table_cut on the spare base of release 1.3. Its
# RTL is the grade's with the table_cut patch, and its layout is the base's with only pins and
# the changed nets' wiring moved.
include = "signoff/bop_engine_1ghz.limits.toml"
design = "$tc/design.json"

[vars]
tc = "build/1ghz_table_cut"
layout = "build/1ghz_table_cut/final"
base = "build/1ghz_spares/pnr/build/final"

[files]
synth = "$tc/synth/bop_engine.v"
def = "$layout/bop_engine.def"
gds = "$layout/bop_engine.gds"

# FROZEN BASE
# Every cell keeps its place and master, and the masks of M8, M9 and of the vias from V7 up are
# reused. The pin of reg_wdata[5], which the base left unread, lies on M7, so the fix's one
# via stack down to it changes V5, M6, V6 and M7 there; make tc-layers holds every other net
# on those layers to the base. The three spare flops that the fix uses join the clock tree
# as new sinks of existing leaves.
[frozen]
start = "$base/bop_engine.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
except = ["u_core.spare_g26_flop_0", "spare_g32_flop_1", "spare_g33_flop_0"]
reason = "the spare flops that take the table_cut pending bit, the shell's held bit 24 and ERROR bit 5 are clocked from existing leaves of their own branches"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets of the fix's listing: new outputs of used spares, base nets that gain or
# lose a pin, the clock leaves and scan nets of the used flops, and the tie nets that lose pins.
[[goal]]
figure = "nets_rerouted"
max = 75

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bop_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bop_engine_1ghz.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets from the pins and bypasses their synchronizers, so that test patterns control them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset input reaches only its own two-flop synchronizer in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_stable*"]
reason = "configuration valid level from the register shell into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_lane_enable*"]
reason = "quasi-static lane enables, loaded into the core only while the synchronized cfg_stable is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bist_start_toggle*"]
reason = "BIST start request, one level change per start, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ctrl.stat_req*", "u_regs.stat_ack*"]
gated_by = ["u_power.u_power_clk.iso*"]
reason = "four-phase request and acknowledge that carries the status snapshot between the core and the shell; the clamp on stat_req lifts at a power-up while stat_req is steady high, waiting for an acknowledge that the clamp withholds, and is set at the end of a power-down, after the handshake has ended, or by reg_rst_n; a capture that a request rising at that edge or a reg_rst_n could start is never applied, since core_on falls, or the shell is reset, first"

# Snapshot bit 24 is held in a spare flop of the strip, which the shell's name patterns miss.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.stat_data*", "u_power.u_power_clk.iso*"]
to = ["spare_g32_flop_1"]
reason = "status snapshot bit 24, held still from before stat_req rises until the synchronized acknowledge, and captured only on the synchronized stat_req; the clamp enable lifts at a power-up while stat_req is high and the snapshot steady, and a capture that its setting at the end of a power-down or by reg_rst_n could start is never applied, since core_on falls, or the shell is reset, first"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.stat_data*", "u_power.u_power_clk.iso*"]
to = ["u_regs.held*"]
reason = "status snapshot, held still from before stat_req rises until the synchronized acknowledge, and captured only on the synchronized stat_req; the clamp enable lifts at a power-up while stat_req is high and the snapshot steady, and a capture that its setting at the end of a power-down or by reg_rst_n could start is never applied, since core_on falls, or the shell is reset, first"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.u_power_clk.core_up*", "u_power.u_power_clk.active*", "u_core.core_idle*"]
gated_by = ["u_power.u_power_clk.iso*"]
reason = "core-clock part of the power handshake and the core's idle level, reported into the register clock; core_idle is 1 at every edge where a power-up or a power-down changes the clamp enable, so its clamp passes a steady 1, and a change that reg_rst_n makes reaches pwr_idle only while the shell's own reset holds it"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.commit*", "u_power.run*"]
reason = "power-state requests from the register clock into the core-clock part of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.u_power_clk.iso*"]
to = ["u_regs.u_stat_req_sync.stage1*", "u_power.u_report_sync.stage1*"]
gated_by = ["u_core.u_ctrl.stat_req*", "u_core.core_idle*"]
reason = "the clamp enable reaches the stat_req and core_idle synchronizers through their clamps; it falls at a power-up while stat_req is steady high and core_idle is 1, and rises at the end of a power-down with core_idle 1 and stat_req low or rising at that edge, or by reg_rst_n at any edge; a capture that these could start is never applied, since core_on falls, or the shell is reset, first, and pwr_idle is held in reset under reg_rst_n"

# POWER
# Each bump feeds the grid at up to three points along every M9 strap of its net whose
# centre line lies under its 16 um pad. flow/pdn.tcl writes these points for the grid
# that it builds, and the floorplan check holds this list to them.
[power]
mode = "func"
sources.VDD_SW = [
    ["M9", 5.080, 51.425],
    ["M9", 5.080, 57.425],
    ["M9", 5.080, 63.425],
    ["M9", 11.080, 51.425],
    ["M9", 11.080, 57.425],
    ["M9", 11.080, 63.425],
    ["M9", 17.080, 51.425],
    ["M9", 17.080, 57.425],
    ["M9", 17.080, 63.425],
    ["M9", 59.080, 101.425],
    ["M9", 59.080, 107.425],
    ["M9", 59.080, 113.425],
    ["M9", 65.080, 101.425],
    ["M9", 65.080, 107.425],
    ["M9", 65.080, 113.425],
    ["M9", 107.080, 51.425],
    ["M9", 107.080, 57.425],
    ["M9", 107.080, 63.425],
    ["M9", 113.080, 51.425],
    ["M9", 113.080, 57.425],
    ["M9", 113.080, 63.425],
    ["M9", 119.080, 51.425],
    ["M9", 119.080, 57.425],
    ["M9", 119.080, 63.425],
    ["M9", 155.080, 101.425],
    ["M9", 155.080, 107.425],
    ["M9", 155.080, 113.425],
    ["M9", 161.080, 101.425],
    ["M9", 161.080, 107.425],
    ["M9", 161.080, 113.425],
    ["M9", 167.080, 101.425],
    ["M9", 167.080, 107.425],
    ["M9", 167.080, 113.425],
]
sources.VDD_AO = [
    ["M9", 59.080, 2.071],
    ["M9", 59.080, 7.425],
    ["M9", 59.080, 12.770],
    ["M9", 65.080, 2.071],
    ["M9", 65.080, 7.425],
    ["M9", 65.080, 12.770],
    ["M9", 155.080, 2.071],
    ["M9", 155.080, 7.425],
    ["M9", 155.080, 12.770],
    ["M9", 161.080, 2.071],
    ["M9", 161.080, 7.425],
    ["M9", 161.080, 12.770],
    ["M9", 167.080, 2.071],
    ["M9", 167.080, 7.425],
    ["M9", 167.080, 12.770],
]
sources.VSS = [
    ["M9", 8.080, 2.071],
    ["M9", 8.080, 7.425],
    ["M9", 8.080, 12.770],
    ["M9", 8.080, 15.770],
    ["M9", 8.080, 101.425],
    ["M9", 8.080, 107.425],
    ["M9", 8.080, 113.425],
    ["M9", 14.080, 2.071],
    ["M9", 14.080, 7.425],
    ["M9", 14.080, 12.770],
    ["M9", 14.080, 15.770],
    ["M9", 14.080, 101.425],
    ["M9", 14.080, 107.425],
    ["M9", 14.080, 113.425],
    ["M9", 20.080, 2.071],
    ["M9", 20.080, 7.425],
    ["M9", 20.080, 12.770],
    ["M9", 20.080, 15.770],
    ["M9", 20.080, 101.425],
    ["M9", 20.080, 107.425],
    ["M9", 20.080, 113.425],
    ["M9", 56.080, 51.425],
    ["M9", 56.080, 57.425],
    ["M9", 56.080, 63.425],
    ["M9", 62.080, 51.425],
    ["M9", 62.080, 57.425],
    ["M9", 62.080, 63.425],
    ["M9", 68.080, 51.425],
    ["M9", 68.080, 57.425],
    ["M9", 68.080, 63.425],
    ["M9", 110.080, 2.071],
    ["M9", 110.080, 7.425],
    ["M9", 110.080, 12.770],
    ["M9", 110.080, 15.770],
    ["M9", 110.080, 101.425],
    ["M9", 110.080, 107.425],
    ["M9", 110.080, 113.425],
    ["M9", 116.080, 2.071],
    ["M9", 116.080, 7.425],
    ["M9", 116.080, 12.770],
    ["M9", 116.080, 15.770],
    ["M9", 116.080, 101.425],
    ["M9", 116.080, 107.425],
    ["M9", 116.080, 113.425],
    ["M9", 158.080, 51.425],
    ["M9", 158.080, 57.425],
    ["M9", 158.080, 63.425],
    ["M9", 164.080, 51.425],
    ["M9", 164.080, 57.425],
    ["M9", 164.080, 63.425],
    ["M9", 170.080, 51.425],
    ["M9", 170.080, 57.425],
    ["M9", 170.080, 63.425],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable fields are CONFIG's five lane enables and ERROR's six bits, and the register map ignores the write data above them"
