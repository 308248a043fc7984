set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set start $::env(ECO_START)
set edits $::env(ECO_EDITS)
set out $::env(ECO_OUT)
file mkdir $out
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
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
# As in placement, scan_mode is held at 0 (see flow/place.tcl).
set_case_analysis 0 [get_ports scan_mode]
set block [ord::get_db_block]
set db [ord::get_db]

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

proc annotate_corners {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::out/$name.spef
    }
}

# Every cell of the start is locked while new ones are legalized, and gets its status back.
proc lock_old_cells {} {
    set block [ord::get_db_block]
    set ::locked {}
    foreach inst [$block getInsts] {
        if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend ::locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_old_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

# DOMAINS OF THE ECO'S CELLS
# Each copied cell keeps the domain of the unit that it comes from, as the plan gives it.
# The rule of the flow's own repairs, which judges a new cell by its neighbours, can't
# settle the loops through a new flop and its gates.
proc place_eco_cells {} {
    set block [ord::get_db_block]
    set strip 0
    foreach name $::eco_cells {
        set inst [$block findInst $name]
        set always_on [expr {[dict get $::eco_domains $name] eq "always_on"}]
        if {$always_on} {
            $::group addInst $inst
            incr strip
        }
        foreach {pin net} [list VDD [expr {$always_on ? "VDD_AO" : "VDD_SW"}] VSS VSS] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                $iterm connect [$block findNet $net]
                $iterm setSpecial
            }
        }
    }
    puts "ECO CELLS [llength $::eco_cells], $strip of them in the strip"
    detailed_placement
}

proc reroute {nets} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# FUNCTIONAL ECO
# The plan adds the changed cones' cells near the cells that they connect to, reconnects
# the changed pins and removes the gates left without loads. Only those cells are placed,
# and only their nets are routed again.
set ::eco_cells {}
set ::eco_domains [dict create]
set ::eco_pins {}
set ::eco_nets {}
remove_fillers
global_route -start_incremental
source $edits
puts "FUNCTIONAL ECO [llength $::eco_cells] cells added, [llength $::eco_pins] pins reconnected"
lock_old_cells
place_eco_cells
unlock_old_cells
puts "FUNCTIONAL ECO [reroute $::eco_nets] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
fill_rows
connect_supplies "functional ECO"
check_always_on_drivers {CLK SE}
check_placement -verbose
annotate_corners functional
report_stage "functional ECO"
write_db $out/bop_engine_functional.odb

# HOLD ECO
# As in the hold ECO of the frozen layout, the ends under the margin get delay cells with
# every other cell locked.
set hold_margin 5.0
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
puts "HOLD ECO worst hold [format %.1f $hold_slack] ps, margin $hold_margin ps"
if {$hold_slack < $hold_margin} {
    remember_cells
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_new $inst] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
    }
    lock_old_cells
    place_new_cells "hold ECO"
    unlock_old_cells
    puts "HOLD ECO [reroute $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt
    detailed_route -output_drc $out/drc_hold.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    fill_rows
    connect_supplies "hold ECO"
    check_always_on_drivers {CLK SE}
    check_placement -verbose
    annotate_corners hold
    report_stage "hold ECO"
}

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v

# REPORTS
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 1 > $out/hold.rpt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 10 -digits 1 > $out/hold_slow.rpt
report_clock_skew -digits 1
report_design_area
source flow/clock_report.tcl
report_clock_tree $out/clock_tree.txt
