upf_version 2.1

# SUPPLY PORTS AND NETS
# VDD_SW is switched on the board, so the block holds no power switch.
create_supply_port VDD_AO -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_AO -elements {.} -supply {primary SS_AO}
create_power_domain PD_SW -elements {u_core} -supply {primary SS_SW} -supply {default_isolation SS_AO}

# Every output of the block is driven by an always-on cell.
set_port_attributes -elements {.} -applies_to outputs -driver_supply SS_AO

# LEVEL SHIFTERS
# Both rails run at the same voltage.
set_level_shifter ls_none -domain PD_SW -applies_to both -no_shift

# ISOLATION
# The kit has no isolation cell. Kept AND (clamp 0) and OR (clamp 1) cells are
# instantiated in u_iso on VDD_AO, so every strategy names its existing cells and
# nothing is inserted. The enable is u_power/iso gated with NOT scan_mode in u_iso,
# as clamp (high while isolated) and its inverse clamp_n.
proc clamp_cells {clamp port width polarity} {
    set pairs {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set cell "u_iso/$clamp/g_bit\[$bit\]/$polarity/u_clamp"
        if {$width == 1} {
            lappend pairs [list $cell "u_core/$port"]
        } else {
            lappend pairs [list $cell "u_core/$port\[$bit\]"]
        }
    }
    return $pairs
}

set_isolation iso_cand_ready -domain PD_SW -elements {u_core/cand_ready} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_cand_ready cand_ready 1 g_zero]

set_isolation iso_seq_valid -domain PD_SW -elements {u_core/seq_valid} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_seq_valid seq_valid 1 g_zero]

set_isolation iso_seq_data -domain PD_SW -elements {u_core/seq_data} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_seq_data seq_data 64 g_zero]

set_isolation iso_seq_last -domain PD_SW -elements {u_core/seq_last} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_seq_last seq_last 1 g_zero]

set_isolation iso_drained -domain PD_SW -elements {u_core/drained} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_drained drained 1 g_zero]

set_isolation iso_core_idle -domain PD_SW -elements {u_core/core_idle} -applies_to outputs \
    -clamp_value 1 -isolation_signal u_iso/clamp -isolation_sense high \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_idle core_idle 1 g_one]

set_isolation iso_stat_req -domain PD_SW -elements {u_core/stat_req} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_stat_req stat_req 1 g_zero]

set_isolation iso_stat_data -domain PD_SW -elements {u_core/stat_data} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_stat_data stat_data 32 g_zero]

set_isolation iso_scan_out -domain PD_SW -elements {u_core/scan_out} -applies_to outputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_scan_out scan_out 8 g_zero]

# The core leaves reset a few cycles before the clamps lift. Holding its
# cand_valid low meanwhile keeps it from taking a beat that the source sees refused.
set_isolation iso_cand_valid -domain PD_SW -elements {u_core/cand_valid} -applies_to inputs \
    -clamp_value 0 -isolation_signal u_iso/clamp_n -isolation_sense low \
    -isolation_supply SS_AO -location parent \
    -instance [clamp_cells u_cand_valid cand_valid 1 g_zero]

# Every other input of the core is driven by a powered domain or a port.
set_isolation iso_inputs_none -domain PD_SW -applies_to inputs \
    -exclude_elements {u_core/cand_valid} -no_isolation

# POWER STATES
add_power_state SS_AO \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_SW \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_SW \
    -state RUN {-logic_expr {SS_SW == ON}} \
    -state OFF {-logic_expr {SS_SW == OFF}}

# The core may be off only while its clamps are on.
add_power_state PD_AO \
    -state RUN {-logic_expr {SS_AO == ON && PD_SW == RUN}} \
    -state CORE_OFF {-logic_expr {SS_AO == ON && PD_SW == OFF && u_power/iso == 1}}
