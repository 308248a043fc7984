# Release 1.3 is release 1.2 with spare-cell groups placed after the grade's placement.
# Its RTL, netlist and constraints are the grade's, and only the layout is its own.
include = "signoff/bop_engine_1ghz.limits.toml"
design = "$grade/design.json"

[vars]
grade = "build/1ghz"
layout = "build/1ghz_spares/pnr/build/final"

[files]
synth = "$grade/synth/bop_engine.v"
def = "$layout/bop_engine.def"
gds = "$layout/bop_engine.gds"

# FROZEN PINS AND OUTLINE
# The base takes the place of the 1.2 layout in the chip floorplan, so its die, pins and pin
# order are those of 1.2. Its cells, tree and wiring are its own.
[frozen]
start = "$grade/pnr/build/final/bop_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
