read_db build/final/bop_engine.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_group [lindex [[$block findRegion PD_AO] getGroups] 0]

proc domain_of {inst} {
    return [expr {[$inst getGroup] eq $::strip_group ? "always-on" : "switched"}]
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# SPARES
# A spare is free while every input hangs on a tie of its own group and its output is open.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)spare_g(\d+)_} [$inst getName]]} {
        lappend spares $inst
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

proc is_free {inst} {
    regexp {spare_g\d+_} [$inst getName] prefix
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![regexp $prefix [$net getName]]} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp "${prefix}(low|high)$" [$net getName]]} {
            return 0
        }
    }
    return 1
}

# CLOCK LEAVES
# A leaf net drives register clock pins. Its branch is found by walking up through clock
# buffers and inverters to the first clock gate, or to the clock port for an ungated leaf.
# The ungated part of clk is split by the domain that drives the leaf. A flop is offered the
# leaves of its own domain only.
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc branch_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            regsub {\.u_icg$} [$driver getName] "" gate
            return $gate
        }
        set net [clock_input $driver]
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [regexp {spare_g\d+_(low|high)$} [$net getName]]} {
        continue
    }
    set branch [branch_of $net]
    if {$branch eq ""} {
        error "clock leaf [$net getName] reaches neither a gate nor a clock port"
    }
    if {$branch eq "clk"} {
        set branch "clk/[domain_of $driver]"
    }
    set points {}
    foreach inst [concat [list $driver] $sinks] {
        lappend points [$inst getLocation]
    }
    lappend leaves [list $branch [$net getName] [domain_of $driver] $points]
}
set branches [lsort -unique [lmap leaf $leaves {lindex $leaf 0}]]

# LISTING
set stream [open build/final/spares.txt w]
puts $stream [format "%-32s %-20s %9s %9s %-10s %s" spare master x_um y_um domain state]
set free 0
array set kinds {}
foreach inst $spares {
    lassign [$inst getLocation] x y
    set state [expr {[is_free $inst] ? "free" : "used"}]
    incr free [expr {$state eq "free"}]
    set master [[$inst getMaster] getName]
    set key "[domain_of $inst] $master"
    set kinds($key) [expr {[info exists kinds($key)] ? $kinds($key) + 1 : 1}]
    puts $stream [format "%-32s %-20s %9s %9s %-10s %s" [$inst getName] $master [um $x] [um $y] \
        [domain_of $inst] $state]
}
puts $stream ""
puts $stream [format "%-32s %-44s %-44s %-10s %s" flop branch leaf_net domain distance_um]
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set own [domain_of $inst]
    foreach branch $branches {
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_branch name domain points
            if {$leaf_branch ne $branch || $domain ne $own} {
                continue
            }
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name $domain]
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best distance name domain
        puts $stream [format "%-32s %-44s %-44s %-10s %s" [$inst getName] $branch $name $domain [um $distance]]
    }
}
close $stream

# REACH ON THE ROUTED BASE
# The tree, repair and hold cells are placed after the groups, so the reach of 25 um is
# measured again over every standard cell but the fill, from the centre of each group's box.
foreach inst $spares {
    regexp {spare_g(\d+)_} [$inst getName] -> number
    set box [$inst getBBox]
    set key "[domain_of $inst] $number"
    if {![info exists extent($key)]} {
        set extent($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $extent($key) x1 y1 x2 y2
    set extent($key) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
set centers(always-on) {}
set centers(switched) {}
foreach key [array names extent] {
    lassign $extent($key) x1 y1 x2 y2
    lappend centers([lindex $key 0]) [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
foreach domain {switched always-on} {
    set worst 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [domain_of $inst] ne $domain
                || [regexp {(^|\.)spare_g\d+_} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach center $centers($domain) {
            set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
        incr cells
    }
    puts [format "REACH %s: %.2f um worst over %d cells of the routed base" $domain [expr {$worst / $dbu}] $cells]
}

puts "SPARE LIST [llength $spares] spares, $free free, [llength $leaves] clock leaves in [llength $branches] branches"
foreach key [lsort [array names kinds]] {
    puts "SPARE KIND $key $kinds($key)"
}
