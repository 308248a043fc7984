set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, in ns and pF, come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Flops without a scan twin are barred, so that a later swap to SDFH keeps every
# register. Scan flops come in with that swap, and latches are not used at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*}

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# The switched core and the clamps keep their borders, so that no logic of one domain,
# such as the inverter behind a QN flop, is moved into the other.
set_keep_hierarchy -in_place bop_core bop_iso

# Build with 5% more late derate than sign-off, as room for what placement and the tree lose.
set_layout_estimate -figures {derate 0.05}

read_rtl -top $top {*}$::env(RTL_FILES)

# KEPT CELLS
# Every kit cell that the RTL places stays as written: the clamps and the clamp enable,
# and every clock gate, including those that the reset or BIST holds open.
set kept [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*} *]
if {![llength $kept]} {
    error "synth.tcl: no placed kit cell found to keep"
}
set_dont_touch $kept
puts "kept cells: [llength $kept]"

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/$top.v
