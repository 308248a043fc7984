# CELLS OF THE STAGE
# Cells that exist when a stage starts keep their region. Every cell added after this
# call is judged by the rule below.
proc remember_cells {} {
    set block [ord::get_db_block]
    set ::netlist_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::netlist_cells [$inst getName] 1
    }
    set ::group [lindex [[$block findRegion PD_AO] getGroups] 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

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

# SUPPLY COUNT
# Every instance, taps and fill included, must have VDD on its region's supply and VSS
# on ground. A mismatch is joined here and counted, and the stage stops if any is left.
proc connect_supplies {stage} {
    set block [ord::get_db_block]
    set joined 0
    set count(VDD_AO) 0
    set count(VDD_SW) 0
    set count(VSS) 0
    set missing 0
    foreach inst [$block getInsts] {
        set supply [expr {[always_on $inst] ? "VDD_AO" : "VDD_SW"}]
        set found 0
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set net $supply
            } elseif {$type eq "GROUND"} {
                set net VSS
            } else {
                continue
            }
            if {[$iterm getNet] ne [$block findNet $net]} {
                $iterm connect [$block findNet $net]
                $iterm setSpecial
                incr joined
            }
            incr count($net)
            incr found
        }
        if {$found < 2 && ![[$inst getMaster] isBlock]} {
            incr missing
        }
    }
    set instances [llength [$block getInsts]]
    puts "SUPPLY PINS after $stage: $instances instances, VDD_SW $count(VDD_SW), VDD_AO $count(VDD_AO),\
        VSS $count(VSS), $joined joined here"
    if {$missing > 0} {
        error "$missing instances lack a supply or ground pin"
    }
}

# ALWAYS-ON CLOCKS AND SCAN ENABLE
# Each clock and scan enable pin of an always-on cell must be driven, back to its port,
# by always-on buffers, inverters and gates only, so that it keeps working with VDD_SW off.
proc check_always_on_drivers {pins} {
    set block [ord::get_db_block]
    set checked 0
    set faults {}
    foreach inst [$block getInsts] {
        if {![always_on $inst]} {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr checked
            set net [$iterm getNet]
            for {set depth 0} {$depth < 64} {incr depth} {
                set driver [driver_of $net]
                if {$driver eq ""} {
                    break
                }
                set source [$driver getInst]
                if {![always_on $source]} {
                    lappend faults "[$iterm getName] from [$source getName]"
                    break
                }
                set input ""
                foreach name {A CLK} {
                    if {[$source findITerm $name] ne "NULL"} {
                        set input [$source findITerm $name]
                        break
                    }
                }
                if {$input eq "" || [$input getNet] eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
    }
    puts "ALWAYS-ON DRIVERS $checked pins ([join $pins {, }]) checked, [llength $faults] fed through switched cells"
    if {[llength $faults]} {
        error "switched cells drive always-on pins: [lrange $faults 0 4]"
    }
}

# FILL
# Every row is filled, and each filler in the strip joins the always-on region so that
# its rails take VDD_AO.
proc fill_rows {} {
    set block [ord::get_db_block]
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    set strip [lindex [[$block findRegion PD_AO] getBoundaries] 0]
    set strip_fill 0
    set fill 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        incr fill
        set box [$inst getBBox]
        if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
            $::group addInst $inst
            incr strip_fill
        }
    }
    puts "FILL $fill cells, $strip_fill of them in the strip"
}
