set db [ord::get_db]
set block [ord::get_db_block]
set chain_file build/place/scan_chains.txt

# CHAIN MEMBERS
# The swap wrote every scan flop with its domain, clock and chain group. Chains 0 to 7
# share the switched clk flops, chain 8 takes the always-on reg_clk flops and chain 9
# the always-on clk flops. Synchronizer flops were never swapped and stay out.
set members(switched) {}
set members(8) {}
set members(9) {}
set plan [open build/floorplan/scan_plan.txt]
while {[gets $plan line] >= 0} {
    lassign $line name domain port chain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan flop $name is not in the design"
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
        error "$name is no scan flop"
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend members([expr {$chain eq "0-7" ? "switched" : $chain}]) $entry
}
close $plan

# ORDER BY LOCATION
# Flops are taken in bands 20 rows high, west to east and east to west in turn, so that
# each link runs to a neighbour.
set band_height [expr {20 * 270}]
proc serpentine {entries} {
    set banded {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {$y / $::band_height}]
        lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# A release's own settings, where given. The default order is that of the earlier releases.
set layout(scan_order) location
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

# ORDER BY CLOCK GATE
# Where the settings ask for it, the switched clk flops are grouped by the clock gate that drives
# them, through any buffers, and each group is taken whole in the serpentine order of its own
# flops. The groups follow one another in the serpentine order of their centres.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
}

proc gate_serpentine {entries} {
    set groups {}
    foreach entry $entries {
        set gate [clock_gate_of [lindex $entry 0]]
        if {![dict exists $groups $gate]} {
            dict set groups $gate {}
        }
        dict lappend groups $gate $entry
    }
    set centres {}
    dict for {gate group} $groups {
        set x 0.0
        set y 0.0
        foreach entry $group {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set count [llength $group]
        lappend centres [list $gate [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
    set order {}
    foreach gate [serpentine $centres] {
        set group [dict get $groups $gate]
        puts [format "SCAN GROUP %-48s %5d flops" $gate [llength $group]]
        lappend order {*}[serpentine $group]
    }
    return $order
}

if {$layout(scan_order) eq "gate"} {
    set switched [gate_serpentine $members(switched)]
} else {
    set switched [serpentine $members(switched)]
}
set count [llength $switched]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set order($chain) [lrange $switched $first $last]
}
set order(8) [serpentine $members(8)]
set order(9) [serpentine $members(9)]

# ENDS OF THE CHAINS
# The RTL ties scan_out[7:0] of u_core low through a buffer, ahead of the clamps in u_iso.
# The last flop of chains 0 to 7 takes over that clamp input, and the tie buffers go. The
# port buffers of scan_out[8] and scan_out[9] stay, now fed by their chain's last flop.
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc remove_tie {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

foreach inst [$block getInsts] {
    if {[regexp {^u_iso\.u_scan_out\.g_bit\\?\[([0-9])\\?\]\.g_zero\.u_clamp$} [$inst getName] -> chain]} {
        set end($chain) [$inst findITerm A]
    }
}
foreach chain {8 9} {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set end($chain) [[$driver getInst] findITerm A]
}

set removed 0
for {set chain 0} {$chain < 10} {incr chain} {
    if {![info exists end($chain)]} {
        error "no end found for chain $chain"
    }
    set old [$end($chain) getNet]
    # The clamps are kept cells, so each is released for its one new connection.
    set kept [[$end($chain) getInst] isDoNotTouch]
    [$end($chain) getInst] setDoNotTouch 0
    $end($chain) disconnect
    if {$chain < 8} {
        set buffer [driver_of $old]
        if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
            error "clamp of scan_out\[$chain\] is not fed by a tie buffer"
        }
        set tie_net [[[$buffer getInst] findITerm A] getNet]
        odb::dbInst_destroy [$buffer getInst]
        odb::dbNet_destroy $old
        incr removed
        remove_tie $tie_net
    } else {
        remove_tie $old
    }
    set keep($chain) $kept
}

# STITCH
# SDFH has QN alone, so every link inverts: a bit shifted in at scan_in is held inverted
# once per flop ahead of it, and the chain inverts if its length is odd.
set stream [open $chain_file w]
for {set chain 0} {$chain < 10} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$bterm getNet]
    set length [llength $order($chain)]
    set first [lindex $order($chain) 0]
    set domain [expr {[string match u_core* [$first getName]] ? "switched" : "always_on"}]
    set clock [expr {$chain == 8 ? "reg_clk" : "clk"}]
    puts $stream "chain $chain $clock $domain length $length inverting [expr {$length % 2}]"
    set position 0
    foreach inst $order($chain) {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName].scan_q"]
        puts $stream "$position [expr {$position % 2}] [string map {\\ ""} [$inst getName]]"
        incr position
    }
    $end($chain) connect $previous
    [$end($chain) getInst] setDoNotTouch $keep($chain)
}
close $stream

set lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend lengths [llength $order($chain)]
}
puts "SCAN CHAINS lengths $lengths, $removed tie buffers removed, order in $chain_file"
