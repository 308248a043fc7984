# Release 1.6 is the 1 GHz grade of the compact part: the function of release 1.5 (bad_index,
# table_cut, revision 0x02) at the grade's 1.0 ns clock, on the die, pins and bumps of 1.5. Its
# sources are a copy under build/compact_1ghz/src with the bad_index, grade and table_cut patches
# applied, and its layout is its own.
include = "signoff/bop_engine_compact_1ghz.limits.toml"
design = "$build/design.json"

[vars]
build = "build/compact_1ghz"
layout = "build/compact_1ghz/layout/build/final"

[files]
synth = "$build/synth/bop_engine.v"
def = "$layout/bop_engine.def"
gds = "$layout/bop_engine.gds"

# FROZEN PINS AND OUTLINE
# The grade drops into a chip floorplan made for 1.5, so its die, pins and pin order are those
# of the 1.5 layout. Macros, grid below M8, cells and tree are its own.
[frozen]
start = "build/compact/layout/build/final/bop_engine.def"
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
# centre line lies under its 16 um pad. flow/pdn_compact.tcl writes these points for the grid
# that it builds, and the floorplan check holds this list to them.
[power]
mode = "func"
sources.VDD_SW = [
    ["M9", 89.080, 51.425],
    ["M9", 89.080, 57.425],
    ["M9", 89.080, 63.425],
    ["M9", 83.080, 51.425],
    ["M9", 83.080, 57.425],
    ["M9", 83.080, 63.425],
    ["M9", 77.080, 51.425],
    ["M9", 77.080, 57.425],
    ["M9", 77.080, 63.425],
    ["M9", 35.080, 101.425],
    ["M9", 35.080, 107.425],
    ["M9", 35.080, 113.425],
    ["M9", 29.080, 101.425],
    ["M9", 29.080, 107.425],
    ["M9", 29.080, 113.425],
    ["M9", 137.080, 101.425],
    ["M9", 137.080, 107.425],
    ["M9", 137.080, 113.425],
    ["M9", 131.080, 101.425],
    ["M9", 131.080, 107.425],
    ["M9", 131.080, 113.425],
    ["M9", 125.080, 101.425],
    ["M9", 125.080, 107.425],
    ["M9", 125.080, 113.425],
]
sources.VDD_AO = [
    ["M9", 35.080, 2.071],
    ["M9", 35.080, 7.425],
    ["M9", 35.080, 12.770],
    ["M9", 29.080, 2.071],
    ["M9", 29.080, 7.425],
    ["M9", 29.080, 12.770],
    ["M9", 137.080, 2.071],
    ["M9", 137.080, 7.425],
    ["M9", 137.080, 12.770],
    ["M9", 131.080, 2.071],
    ["M9", 131.080, 7.425],
    ["M9", 131.080, 12.770],
    ["M9", 125.080, 2.071],
    ["M9", 125.080, 7.425],
    ["M9", 125.080, 12.770],
]
sources.VSS = [
    ["M9", 86.080, 2.071],
    ["M9", 86.080, 7.425],
    ["M9", 86.080, 12.770],
    ["M9", 80.080, 2.071],
    ["M9", 80.080, 7.425],
    ["M9", 80.080, 12.770],
    ["M9", 74.080, 2.071],
    ["M9", 74.080, 7.425],
    ["M9", 74.080, 12.770],
    ["M9", 86.080, 15.770],
    ["M9", 80.080, 15.770],
    ["M9", 74.080, 15.770],
    ["M9", 38.080, 51.425],
    ["M9", 38.080, 57.425],
    ["M9", 38.080, 63.425],
    ["M9", 32.080, 51.425],
    ["M9", 32.080, 57.425],
    ["M9", 32.080, 63.425],
    ["M9", 26.080, 51.425],
    ["M9", 26.080, 57.425],
    ["M9", 26.080, 63.425],
    ["M9", 134.080, 51.425],
    ["M9", 134.080, 57.425],
    ["M9", 134.080, 63.425],
    ["M9", 128.080, 51.425],
    ["M9", 128.080, 57.425],
    ["M9", 128.080, 63.425],
    ["M9", 86.080, 101.425],
    ["M9", 86.080, 107.425],
    ["M9", 86.080, 113.425],
    ["M9", 80.080, 101.425],
    ["M9", 80.080, 107.425],
    ["M9", 80.080, 113.425],
    ["M9", 74.080, 101.425],
    ["M9", 74.080, 107.425],
    ["M9", 74.080, 113.425],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable fields are CONFIG's five lane enables and ERROR's six bits, and the register map ignores the write data above them"
