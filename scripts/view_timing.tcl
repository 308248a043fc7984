set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set platform $::env(VIEW_PLATFORM)

# LIBRARIES
# The macros' views are read at the top too, where they match no instance, so that the
# SDC's macro derates find their cells on both sides.
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
if {$side eq "flat"} {
    read_db $::env(VIEW_LAYOUT)
    read_spef $::env(VIEW_SPEF)
} elseif {$side eq "view"} {
    read_liberty $::env(VIEW_LIBERTY)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_LEF)
    read_verilog $::env(VIEW_TOP)
    link_design bop_engine_top
} else {
    error "VIEW_SIDE must be flat or view, not $side"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Clock reconvergence credit is off on both sides. On the flat side a port path only
# shares clock buffers with the budget's reference register, a credit that the top
# never gets through the view.
set sta_crpr_enabled 0

set report [open $::env(VIEW_REPORT) w]
puts $report "side $side corner $corner mode $::env(SIGNOFF_MODE)"

if {$side eq "flat"} {
    # A driver without parasitics fails the run, unless its net has no load at all.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set open_drivers 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net [get_nets -of_objects [get_pins $name]]
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] || [llength [get_ports -of_objects $net]]} {
            incr open_drivers
            puts $report "unannotated $name"
        }
    }
    puts $report "unannotated_drivers $open_drivers"

    # The port budgets count from these registers' clock arrival, which the view side
    # has no register to find.
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set index [lsearch $words -reference_pin]
        if {$index < 0} {
            puts $report "reference [get_name $clock] none"
            continue
        }
        set pin [lindex $words [expr {$index + 1}]]
        with_output_to_variable arrival {report_arrival -digits 3 $pin}
        if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            error "no rising arrival at [get_full_name $pin]:\n$arrival"
        }
        puts $report "reference [get_name $clock] [get_full_name $pin] $early $late"
    }
} else {
    source $::env(VIEW_BUDGETS)
}
write_sdc -no_timestamp $::env(VIEW_WRITTEN_SDC)

# PORT PATHS
# Worst setup and hold path of every port bit over its path groups, with latency-free
# bounds apart from ordinary checks.
proc port_paths {port direction delay} {
    if {$direction eq "input"} {
        return [find_timing_paths -from $port -path_delay $delay]
    }
    return [find_timing_paths -to $port -path_delay $delay]
}

proc worst_paths {ends} {
    set worst [dict create]
    foreach end $ends {
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        set slack [get_property $end slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bound_only {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    foreach {check delay} {setup max hold min} {
        set worst [worst_paths [port_paths $port $direction $delay]]
        if {![dict size $worst]} {
            puts $report "port $name $direction $check none"
        }
        dict for {kind path} $worst {
            puts $report [format "port %s %s %s %s %.3f %s %s" $name $direction $check $kind {*}$path]
        }
        if {$check eq "setup" && [dict exists $worst bound] && ![dict exists $worst check]} {
            lappend bound_only $port
        }
    }
}

# LATENCY-FREE BOUNDS
# A view's setup arc holds the capture clock's insertion delay, which a set_max_delay
# with -ignore_clock_latency leaves out, so the bound itself can't be compared. Ports
# with nothing else on their setup side are timed once more as ordinary paths.
foreach port $bound_only {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        unset_path_exceptions -setup -from $port
    } else {
        unset_path_exceptions -setup -to $port
    }
    set worst [worst_paths [port_paths $port $direction max]]
    if {[dict exists $worst check]} {
        puts $report [format "port %s %s setup unbound %.3f %s %s" $name $direction {*}[dict get $worst check]]
    } else {
        puts $report "port $name $direction setup unbound none"
    }
}
puts $report "done"
close $report
