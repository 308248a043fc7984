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

# Repairs may size flops within their own kind only, and use no cell that the synthesis barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal M2-M7 -clock M4-M7

# KEPT CELLS
# The clamps, the clamp enable and the clock gates stay as the netlist has them.
set kept [get_cells {*u_clamp *u_clamp_and *u_clamp_inv *u_scan_mode_inv *u_icg}]
set_dont_touch $kept
puts "KEPT [llength $kept] cells"

set netlist_cells [dict create]
foreach inst [$block getInsts] {
    dict set netlist_cells [$inst getName] 1
}
set region [$block findRegion PD_AO]
set group [lindex [$region getGroups] 0]

# DOMAINS OF NEW CELLS
# A cell that the placer or a repair adds joins the strip only if it is fed from the
# always-on side or a port and drives an always-on cell or an output port. Every other
# new cell goes to the switched region, so a switched net never feeds an always-on buffer.
proc is_new {inst} {
    return [expr {![dict exists $::netlist_cells [$inst getName]]}]
}

proc always_on {inst} {
    return [expr {[$inst getGroup] eq $::group}]
}

proc fed_always_on {inst} {
    set name [$inst getName]
    if {[info exists ::fed($name)]} {
        return $::fed($name)
    }
    set ::fed($name) 1
    set result 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set source [$driver getInst]
                if {!([is_new $source] ? [fed_always_on $source] : [always_on $source])} {
                    set result 0
                }
            }
        }
    }
    set ::fed($name) $result
    return $result
}

proc drives_always_on {inst} {
    set name [$inst getName]
    if {[info exists ::drives($name)]} {
        return $::drives($name)
    }
    set ::drives($name) 0
    set result 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            set result 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set sink [$load getInst]
                if {[is_new $sink] ? [drives_always_on $sink] : [always_on $sink]} {
                    set result 1
                }
            }
        }
    }
    set ::drives($name) $result
    return $result
}

proc place_new_cells {stage} {
    array unset ::fed
    array unset ::drives
    set block [ord::get_db_block]
    set added 0
    set strip 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_new $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        incr added
        set wanted [expr {[fed_always_on $inst] && [drives_always_on $inst]}]
        if {$wanted != [always_on $inst]} {
            incr moved
            if {$wanted} {
                $::group addInst $inst
            } else {
                $::group removeInst $inst
            }
        }
        set supply [expr {$wanted ? "VDD_AO" : "VDD_SW"}]
        incr strip $wanted
        foreach {pin net} [list VDD $supply VSS VSS] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne [$block findNet $net]} {
                $iterm connect [$block findNet $net]
                $iterm setSpecial
            }
        }
    }
    puts "NEW CELLS after $stage: $added, $strip of them in the strip, $moved moved between domains"
    detailed_placement
}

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

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v
