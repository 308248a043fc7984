set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set out build/eco
set final build/final
file mkdir $out $final
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# DESIGN
read_db build/route/bop_engine_filled.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
# As in placement, scan_mode is held at 0 (see flow/place.tcl).
set_case_analysis 0 [get_ports scan_mode]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_touch [get_cells {*u_clamp *u_clamp_and *u_clamp_inv *u_scan_mode_inv *u_icg}]

source flow/domains.tcl
remember_cells

proc report_stage {name} {
    puts "TIMING $name"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# EXTRACTED WIRES
# The extraction is read back into each corner on its own. Extracted once in a session of two
# corners, the fast corner's hold read several ps better than the sign-off timing of one
# corner a session, and a port path that met here missed there.
proc annotate_corners {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::out/$name.spef
    }
}
annotate_corners routed
report_stage "routed"

# A release's own settings, where given. The defaults are those of the earlier releases.
set layout(power_recovery) 0
set layout(power_recovery_options) {}
set layout(setup_margin) 10
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

# POWER RECOVERY
# Where the settings ask for it, cells off the critical paths are sized down on the extracted
# wires while setup keeps the repair margin at SS. Every other cell is locked while the resized
# ones are legalized, and only their nets are routed again.
proc route_changed_cells {masters status stage} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_new $inst] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    place_new_cells $stage
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[string toupper $stage] [llength $changed] new or resized cells, [dict size $nets] nets routed again"
}

if {$layout(power_recovery) > 0} {
    set masters [dict create]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -recover_power $layout(power_recovery) -setup_margin $layout(setup_margin) \
        {*}$layout(power_recovery_options)
    route_changed_cells $masters $status "power recovery"
    global_route -end_incremental -congestion_report_file $out/congestion_power.rpt
    detailed_route -output_drc $out/drc_power.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    fill_rows
    connect_supplies "power recovery"
    check_always_on_drivers {CLK SE}
    check_placement -verbose
    annotate_corners power
    report_stage "power recovery"
}

# HOLD ECO
# The ends that miss the hold margin on extracted wires get delay cells. Every other cell is
# locked while the new ones are legalized, and only the nets with new or moved pins are
# routed again.
set hold_margin 5.0
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
puts "HOLD ECO worst hold [format %.1f $hold_slack] ps, margin $hold_margin ps"
if {$hold_slack < $hold_margin} {
    set masters [dict create]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_new $inst] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    place_new_cells "hold ECO"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }

    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "HOLD ECO [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    fill_rows
    connect_supplies "hold ECO"
    check_always_on_drivers {CLK SE}
    check_placement -verbose
    annotate_corners eco
    report_stage "hold ECO"
}

write_db $final/bop_engine.odb
write_def $final/bop_engine.def
write_verilog $final/bop_engine.v

# REPORTS
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $final/setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 1 > $final/hold.rpt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 10 -digits 1 > $final/hold_slow.rpt
report_clock_skew -digits 1
report_design_area
source flow/clock_report.tcl
report_clock_tree $final/clock_tree.txt
