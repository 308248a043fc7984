set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set out build/route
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
# The tree stands, so the SDC is read once, with the port delays at the mean arrival. It is
# read after the wires are estimated, because the register nearest the mean, to which every
# port delay refers, is picked from the arrivals at that moment.
read_db build/cts/bop_engine.odb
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

# A grade's own settings, where given. The default is that of the earlier releases.
set layout(setup_margin) 10
set layout(period_ps) 1250
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

proc report_stage {name} {
    puts "TIMING $name"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $out/setup_global.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $layout(setup_margin)
set before_hold [llength [$block getInsts]]
# Only the ends under the margin of the clock tree stage are padded, up to that margin.
repair_timing -hold -hold_margin 10 -hold_missed_only
puts "HOLD BUFFERS [expr {[llength [$block getInsts]] - $before_hold}] after global route"
place_new_cells "global route repair"
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage "global route repair"

# Detailed routing starts only on a clean global route that nearly meets timing.
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$setup_slack < -0.05 * $layout(period_ps)} {
    error "setup slack [format %.1f $setup_slack] ps on global routes, too far for detailed routing"
}

# ANTENNAS
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    place_new_cells "antenna repair"
}

connect_supplies "global route"
write_db $out/bop_engine_global.odb

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $out/bop_engine.odb
write_def $out/bop_engine.def

# FILL
fill_rows
connect_supplies "fill"
check_always_on_drivers {CLK SE}
check_placement -verbose

write_db $out/bop_engine_filled.odb
