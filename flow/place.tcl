set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set out build/place
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_db build/floorplan/bop_engine_pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Both sign-off modes hold scan_mode by case analysis. The flow holds it at 0 as well,
# because with the chains stitched its only live paths run through the clamps straight
# from scan_mode to scan_out, port to port, with 2.5 ns outside at each end.
set_case_analysis 0 [get_ports scan_mode]

# Repairs may size flops within their own kind only, and use no cell that the synthesis barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal M2-M7 -clock M4-M7

# KEPT CELLS
# The clamps, the clamp enable and the clock gates stay as the netlist has them.
set kept [get_cells {*u_clamp *u_clamp_and *u_clamp_inv *u_scan_mode_inv *u_icg}]
set_dont_touch $kept
puts "KEPT [llength $kept] cells"

# DOMAINS OF NEW CELLS
source flow/domains.tcl
remember_cells

# WORST PATHS
# One line per endpoint register: launch (clock to output, or input delay), cell and wire
# delay along the path, and its logic depth.
proc report_worst_paths {file} {
    set stream [open $file w]
    puts $stream [format "%-9s %-6s %-7s %-7s %-7s  %s" slack levels launch cells wires "startpoint -> endpoint"]
    set seen {}
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        regsub {/[^/]*$} $endpoint "" register
        if {[lsearch -exact $seen $register] >= 0} {
            continue
        }
        lappend seen $register
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set previous $launch
        set cells 0.0
        set wires 0.0
        set levels 0
        foreach point [lrange $points 1 end] {
            set arrival [get_property $point arrival]
            if {[get_property [get_property $point pin] direction] eq "output"} {
                set cells [expr {$cells + $arrival - $previous}]
                incr levels
            } else {
                set wires [expr {$wires + $arrival - $previous}]
            }
            set previous $arrival
        }
        puts $stream [format "%9.1f %6d %7.1f %7.1f %7.1f  %s -> %s" [get_property $path slack] $levels \
            $launch $cells $wires [get_full_name [get_property $path startpoint]] $endpoint]
        if {[incr count] == 10} {
            break
        }
    }
    close $stream
}

proc report_stage {name} {
    estimate_parasitics -placement
    report_worst_paths $::out/worst_$name.txt
    puts "TIMING $name"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# The legalizer treats a partial blockage as a hard one and empties the channels, so the
# half-density blockages guide global placement only and are removed before legalization.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
place_new_cells "global placement"

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port gets a buffer of its own, also where a clamp meets it, so the clamps are
# released while the buffers go in. scan_mode is under case analysis, which the port
# buffering skips, so its buffer is put in by name.
set released {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend released $inst
        $inst setDoNotTouch 0
    }
}
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
foreach inst $released {
    $inst setDoNotTouch 1
}
place_new_cells "port buffers"

report_stage placed
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/paths_placed.rpt
write_db $out/bop_engine_placed.odb
write_def $out/bop_engine_placed.def

# REPAIR
repair_design
place_new_cells "design repair"
estimate_parasitics -placement
repair_timing -setup
place_new_cells "timing repair"
check_placement -verbose
report_stage repaired
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

connect_supplies placement

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v
