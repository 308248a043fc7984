set corner $::env(PORT_CORNER)
set platform $::env(PORT_PLATFORM)

# LIBRARIES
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
read_db $::env(PORT_LAYOUT)
read_spef $::env(PORT_SPEF)

# A SPEF of another layout only warns and leaves drivers partly annotated, so both that and
# a loaded driver without parasitics stop the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "drivers partly annotated by $::env(PORT_SPEF)"
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
        set driver [get_pins $name]
    }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
        error "loaded driver $name has no parasitics in $::env(PORT_SPEF)"
    }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Every clk register but the macros, midway between early and late.
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]:\n$text"
    }
    dict set arrivals [get_full_name $inst] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrivals]} {
    error "no clk registers"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# CLASSES
# A register on the paths of several classes counts in the first one that claims it. The
# drivers of cand_ready and seq_valid are claimed before the data classes, since the cand_ready
# flop is also reached from cand_table and cand_last. The registers that cand_valid and
# seq_ready reach come after them, since seq_ready also reaches every seq_data register. The
# register port and the power handshake run on reg_clk and take no part.
source [file join [file dirname [info script]] .. flow clock_report.tcl]

set clamp_enable [get_cells -quiet {u_power.u_power_clk.iso*}]
if {[llength $clamp_enable] != 1} {
    error "expected one clamp-enable flop u_power.u_power_clk.iso*, found [llength $clamp_enable]"
}
set clamp_enable [get_full_name $clamp_enable]
if {$clamp_enable ni [port_registers {cand_ready seq_*}]} {
    error "$clamp_enable reaches no stream output"
}

set claims [list \
    clamp_enable [list $clamp_enable] \
    ready_valid [port_registers {cand_ready seq_valid}] \
    candidates [port_registers {cand_data* cand_table cand_last}] \
    sequences [port_registers {seq_data* seq_last}] \
    ready_valid [port_registers {cand_valid seq_ready}] \
    scan_ends [port_registers {scan_in* scan_out*}]]

set members [dict create]
set other_clock {}
foreach {class names} $claims {
    dict lappend members $class
    foreach name $names {
        if {![dict exists $arrivals $name]} {
            if {$name ni $other_clock} {
                lappend other_clock $name
            }
            continue
        }
        set claimed 0
        dict for {other taken} $members {
            if {$name in $taken} {
                set claimed 1
                break
            }
        }
        if {!$claimed} {
            dict lappend members $class $name
        }
    }
}
dict set members all [concat {*}[dict values $members]]

# INPUT HOLD
# The least hold slack of the paths from the candidate stream's inputs, the design's thinnest
# hold class at FF.
set input_paths [find_timing_paths -from [get_ports {cand_data* cand_table cand_last cand_valid}] -path_delay min \
    -group_path_count 1]
if {![llength $input_paths]} {
    error "no hold path from the candidate inputs"
}
set input_hold [get_property [lindex $input_paths 0] slack]
set input_end [get_full_name [get_property [lindex $input_paths 0] endpoint]]

# REPORT
set report [open $::env(PORT_REPORT) w]
puts $report "corner $corner mode func"
puts $report [format "input_hold %s %.3f %s" $corner $input_hold $input_end]
puts $report [format "mean %s %.3f %d" $corner $mean [dict size $arrivals]]
dict for {class names} $members {
    if {![llength $names]} {
        puts $report "class $corner $class 0 none"
        continue
    }
    set least inf
    set most -inf
    set worst -1.0
    foreach name $names {
        set offset [expr {[dict get $arrivals $name] - $mean}]
        set least [expr {min($least, $offset)}]
        set most [expr {max($most, $offset)}]
        if {abs($offset) > $worst} {
            set worst [expr {abs($offset)}]
            set farthest $name
        }
    }
    puts $report [format "class %s %s %d %.3f %.3f %.3f %s" $corner $class [llength $names] $least $most $worst $farthest]
}
dict for {class names} $members {
    if {$class eq "all"} continue
    foreach name [lsort $names] {
        puts $report [format "member %s %s %s %.3f" $corner $class $name [expr {[dict get $arrivals $name] - $mean}]]
    }
}
foreach name $other_clock {
    puts $report "other_clock $corner $name"
}
puts $report "done"
close $report
