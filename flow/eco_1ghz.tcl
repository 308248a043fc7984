source flow/eco.tcl

# SCAN_MODE TREE
# scan_mode is held at 0 through every stage, so repair leaves its net alone, and at 1.0 ns
# the grade's placement left its clock-gate test pins over the slew limit. The net is repaired
# with the hold at 0 lifted, every other cell locked, and only the nets with new or moved pins
# routed again.
unset_case_analysis [get_ports scan_mode]
set slew_pins [sta::max_slew_violation_count]
puts "DESIGN RULE ECO $slew_pins pins over the slew limit"
if {$slew_pins > 0} {
    set masters [dict create]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    remove_fillers
    global_route -start_incremental
    repair_design

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_new $inst] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    place_new_cells "design rule ECO"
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
    puts "DESIGN RULE ECO [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $out/congestion_rules.rpt
    detailed_route -output_drc $out/drc_rules.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    fill_rows
    connect_supplies "design rule ECO"
    check_always_on_drivers {CLK SE}
    check_placement -verbose
    annotate_corners rules
    set_case_analysis 0 [get_ports scan_mode]
    report_stage "design rule ECO"

    write_db $final/bop_engine.odb
    write_def $final/bop_engine.def
    write_verilog $final/bop_engine.v
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $final/setup.rpt
    report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 1 > $final/hold.rpt
    report_clock_tree $final/clock_tree.txt
}
unset_case_analysis [get_ports scan_mode]
set slew_pins [sta::max_slew_violation_count]
puts "DESIGN RULE ECO $slew_pins pins over the slew limit at the end"
if {$slew_pins > 0} {
    report_check_types -max_slew -violators
    error "$slew_pins pins over the slew limit after the design rule ECO"
}
