# Release 1.1 is release 1.0 with the bad_index ECO. The patched sources are a copy
# under build/bad_index/src, and the layout is the 1.0 layout with the ECO's edits.
include = "signoff/bop_engine.limits.toml"
design = "build/bad_index/design.json"

[files]
synth = "build/bad_index/synth/bop_engine.v"
def = "build/bad_index/final/bop_engine.def"
gds = "build/bad_index/final/bop_engine.gds"

# FROZEN LAYOUT
[frozen]
start = "build/final/bop_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops join the clock tree and the gates of the old cones that feed nothing after
# the change are removed. flow/eco_cones.py lists both in build/bad_index/plan/plan.txt.
except = [
    "u_core.u_ctrl.pending_bad_index$_SDFF_PP0_",
    "u_core.u_ingress.event_bad_index$_SDFF_PP0_",
    "u_core.u_ingress.in_new$_SDFF_PP0_",
    "u_regs.error[4]$_SDFF_PP0_",
    "u_regs.held[7]$_SDFFE_PP0P_",
    "u_regs._489_",
    "u_regs._488_",
    "u_core.u_ingress._1615_",
    "u_core.u_ingress._1614_",
    "u_core.u_ingress._1613_",
    "u_core.u_ingress._1611_",
    "u_core.u_ingress._1610_",
    "u_core.u_ctrl._168_",
    "u_core.u_ctrl._167_",
    "u_core.u_ctrl._166_",
    "u_core.u_ctrl._164_",
    "u_core.u_ctrl._162_",
    "u_core.u_ctrl._160_",
    "u_core.u_ctrl._158_",
    "u_core.u_ctrl._198_",
    "u_core.u_ctrl._196_",
    "u_core.u_ctrl._194_",
    "u_core.u_ctrl._192_",
    "u_core.u_ctrl._190_",
    "u_core.u_ctrl._188_",
    "u_core.u_ctrl._186_",
    "u_core.u_ctrl._184_",
    "u_core.u_ctrl._182_",
    "u_core.u_ctrl._181_",
    "u_core.u_ctrl._180_",
    "u_core.u_ctrl._179_",
    "u_core.u_ctrl._178_",
    "u_core.u_ctrl._177_",
    "u_core.u_ctrl._176_",
    "u_core.u_ctrl._175_",
    "u_core.u_ctrl._174_",
    "u_core.u_ctrl._173_",
    "u_core.u_ctrl._172_",
    "u_core.u_ctrl._171_",
    "u_core.u_ctrl._170_",
    "u_core.u_ctrl._169_",
    "u_core._616_",
]
reason = "release 1.1 is a functional ECO on the routed 1.0 layout: the five new flops of the change join the clock tree at the leaf of a register of their module, and the gates of the replaced cones that drive nothing after it are removed"

# ECO TARGETS
# Set from the plan before the first sign-off run: 66 cells of the new cones and up to 14 hold
# buffers, no cell of the start moved, and the 188 nets whose pins change with up to as many
# again that the router takes up around them.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bop_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bop_engine.sdc"]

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
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is CONFIG's five lane enables, and the register map ignores the write data above it"
