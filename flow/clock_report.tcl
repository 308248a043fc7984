# CLOCK TREE FIGURES
# For each clock and corner: the registers' clock arrival (mean, least, most), their skew,
# the largest slew at a register clock pin, and the port registers of each stream farthest
# from the mean arrival. Arrivals are midway between early and late, as sign-off takes them.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Registers reached from the ports through logic alone, forwards from inputs and
# backwards from outputs.
proc port_registers {ports} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach port $ports {
        foreach bterm [$block getBTerms] {
            if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [list [$bterm getNet] [$bterm getIoType]]
            }
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net direction
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
                set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
                if {!$forward && !$backward} {
                    continue
                }
                if {[sequential $inst]} {
                    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                        dict set found [string map {\\ ""} [$inst getName]] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
                        lappend next [list [$other getNet] $direction]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

proc clock_arrivals {clock corner} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[dict exists $::macro_names [get_full_name [$pin instance]]]} {
            set ::macro_slew [expr {max($::macro_slew, [get_property $pin slew_max])}]
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set arrivals [get_full_name [$pin instance]] [list [expr {($early + $late) / 2.0}] \
                [get_property $pin slew_max]]
        }
    }
    return $arrivals
}

proc report_clock_tree {file} {
    set ::macro_slew 0.0
    set ::macro_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set ::macro_names [string map {\\ ""} [$inst getName]] 1
        }
    }
    set stream [open $file w]
    set groups {
        clk {candidates {cand_*} sequences {seq_*}}
        reg_clk {register_port {reg_*} handshake {pwr_*}}
    }
    puts $stream [format "%-8s %-6s %6s %8s %8s %8s %8s %9s  %s" clock corner pins mean least most skew slew_ps \
        "port registers, farthest from the mean"]
    dict for {clock streams} $groups {
        set members {}
        dict for {group ports} $streams {
            lappend members $group [port_registers $ports]
        }
        foreach corner {slow fast} {
            set arrivals [clock_arrivals $clock $corner]
            set times {}
            set slews {}
            dict for {name values} $arrivals {
                lappend times [lindex $values 0]
                lappend slews [lindex $values 1]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set ports {}
            foreach {group names} $members {
                set worst 0.0
                set count 0
                foreach name $names {
                    if {[dict exists $arrivals $name]} {
                        set worst [expr {max($worst, abs([lindex [dict get $arrivals $name] 0] - $mean))}]
                        incr count
                    }
                }
                lappend ports [format "%s %d at %.1f ps" $group $count $worst]
            }
            puts $stream [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %9.1f  %s" $clock $corner [llength $times] \
                $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                [tcl::mathfunc::max {*}$slews] [join $ports ", "]]
        }
    }
    puts $stream [format "largest slew at a macro clock pin %.1f ps; slews are the largest over the corners" $::macro_slew]
    close $stream
    puts [exec cat $file]
}
