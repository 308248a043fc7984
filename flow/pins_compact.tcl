# PINS OF THE COMPACT OUTLINE
# Every signal port keeps the side, layer and shape that it has in the 1.1 layout (its pins are
# committed in the start-pin file of the grade), and each side keeps the order of 1.1. Along the
# side a pin moves to the compact outline linearly: the register port, handshake, scan, clock and
# reset pins along the south edge by the ratio of the die widths, the candidate stream into the
# compact band between the strip and the segment buffers, and the sequence stream and cand_ready,
# which lie within the strip's height, not at all. Each pin then goes to the nearest track of its
# layer in that order (below). Sourced by the compact floorplan, which sets block, dbu, core and strip.
source $start_pins_file
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $start_die start_width start_height

# Tracks of the pin layers, offset and pitch across the pin's edge.
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

set band_top $core_ury
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set strip_edge_top [expr {$strip_ury - 0.5}]

# SIDES OF 1.1
# Each pin is a list of name, layer, box and centre along its side.
set sides(west) {}
set sides(east) {}
set sides(south) {}
foreach pin $start_pins {
    lassign $pin name layer x1 y1 x2 y2
    if {$x1 <= 0.0} {
        lappend sides(west) [list $name $layer $x1 $y1 $x2 $y2 [expr {0.5 * ($y1 + $y2)}]]
    } elseif {$x2 >= $start_width} {
        lappend sides(east) [list $name $layer $x1 $y1 $x2 $y2 [expr {0.5 * ($y1 + $y2)}]]
    } elseif {$y1 <= 0.0} {
        lappend sides(south) [list $name $layer $x1 $y1 $x2 $y2 [expr {0.5 * ($x1 + $x2)}]]
    } else {
        error "pin $name of 1.1 lies on the north edge, which the compact plan keeps free"
    }
}

# Linear map of the 1.1 band onto the compact band, for the candidate stream.
set old_band_low 1e9
set old_band_high -1e9
foreach pin $sides(west) {
    set along [lindex $pin 6]
    if {$along > $strip_edge_top} {
        set old_band_low [expr {min($old_band_low, $along)}]
        set old_band_high [expr {max($old_band_high, $along)}]
    }
}
set new_band_low [expr {$strip_ury + 1.0}]
set new_band_high [expr {$band_top - 1.0}]

proc compact_along {side along} {
    upvar strip_edge_top strip_edge_top old_band_low old_band_low old_band_high old_band_high
    upvar new_band_low new_band_low new_band_high new_band_high die_width die_width start_width start_width
    if {$side eq "south"} {
        return [expr {$along * $die_width / $start_width}]
    }
    if {$along <= $strip_edge_top} {
        return $along
    }
    if {$old_band_high <= $old_band_low} {
        return $new_band_low
    }
    return [expr {$new_band_low + ($along - $old_band_low) * ($new_band_high - $new_band_low) / ($old_band_high - $old_band_low)}]
}

# PLACES ALONG EACH SIDE
# A forward pass takes each pin to the first track at or after its target that keeps it after
# the pin before it on its side and two tracks after the one before it on its layer; where the
# pins then run past the end of their range, a backward pass moves them back by the same rules.
proc snap_up {value layer} {
    upvar track_offset offset track_pitch pitch
    set track [expr {int(ceil(($value - $offset($layer)) / $pitch($layer) - 1e-6))}]
    return [expr {$offset($layer) + $track * $pitch($layer)}]
}
proc snap_down {value layer} {
    upvar track_offset offset track_pitch pitch
    set track [expr {int(floor(($value - $offset($layer)) / $pitch($layer) + 1e-6))}]
    return [expr {$offset($layer) + $track * $pitch($layer)}]
}
proc snap_near {value layer} {
    upvar track_offset offset track_pitch pitch
    set track [expr {round(($value - $offset($layer)) / $pitch($layer))}]
    return [expr {$offset($layer) + $track * $pitch($layer)}]
}

set order_file [open build/floorplan/pin_order.txt w]
foreach side {west south east} {
    set pins [lsort -real -index 6 [lsort -dictionary -index 0 $sides($side)]]
    set count [llength $pins]
    set places {}
    set lows {}
    set highs {}
    foreach pin $pins {
        lassign $pin name layer x1 y1 x2 y2 along
        lappend places [snap_near [compact_along $side $along] $layer]
        if {$side eq "south"} {
            lappend lows 2.0
            lappend highs [expr {$die_width - 2.0}]
        } elseif {$along <= $strip_edge_top} {
            lappend lows $core_lly
            lappend highs $strip_edge_top
        } else {
            lappend lows $new_band_low
            lappend highs $new_band_high
        }
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        array unset last_on_layer
        set last -1e9
        for {set i 0} {$i < $count} {incr i} {
            set layer [lindex $pins $i 1]
            set low [expr {max([lindex $lows $i], $last + 0.001)}]
            if {[info exists last_on_layer($layer)]} {
                set low [expr {max($low, $last_on_layer($layer) + 2 * $track_pitch($layer))}]
            }
            set place [expr {max([lindex $places $i], [snap_up $low $layer])}]
            lset places $i $place
            set last $place
            set last_on_layer($layer) $place
        }
        array unset next_on_layer
        set next 1e9
        for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
            set layer [lindex $pins $i 1]
            set high [expr {min([lindex $highs $i], $next - 0.001)}]
            if {[info exists next_on_layer($layer)]} {
                set high [expr {min($high, $next_on_layer($layer) - 2 * $track_pitch($layer))}]
            }
            set place [expr {min([lindex $places $i], [snap_down $high $layer])}]
            lset places $i $place
            set next $place
            set next_on_layer($layer) $place
        }
    }
    # Both passes must agree: every pin within its range, in order, and spaced on its layer.
    array unset last_on_layer
    set last -1e9
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pins $i] name layer x1 y1 x2 y2 along
        set centre [lindex $places $i]
        if {$centre < [lindex $lows $i] - 0.001 || $centre > [lindex $highs $i] + 0.001 || $centre <= $last
            || ([info exists last_on_layer($layer)] && $centre < $last_on_layer($layer) + 2 * $track_pitch($layer) - 0.001)} {
            error "pin $name finds no place on the $side edge in the order of 1.1"
        }
        set last $centre
        set last_on_layer($layer) $centre
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the netlist has no port $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        if {$side eq "south"} {
            set half [expr {0.5 * ($x2 - $x1)}]
            set box [list [expr {$centre - $half}] 0.0 [expr {$centre + $half}] [expr {$y2 - $y1}]]
        } elseif {$side eq "west"} {
            set half [expr {0.5 * ($y2 - $y1)}]
            set box [list 0.0 [expr {$centre - $half}] [expr {$x2 - $x1}] [expr {$centre + $half}]]
        } else {
            set half [expr {0.5 * ($y2 - $y1)}]
            set box [list [expr {$die_width - ($x2 - $x1)}] [expr {$centre - $half}] $die_width [expr {$centre + $half}]]
        }
        lassign $box bx1 by1 bx2 by2
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
            [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}]
        $bpin setPlacementStatus PLACED
        puts $order_file [format "%s %s %s %.3f %.3f" $side $name $layer $along $centre]
    }
    puts [format "PINS %s %d, from %.3f to %.3f um" $side $count [lindex $places 0] [lindex $places end]]
}
close $order_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] != 1} {
        error "port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
}
