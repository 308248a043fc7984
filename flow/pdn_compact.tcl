set out build/floorplan
source flow/compact.tcl
read_db $out/bop_engine_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
foreach {name type} {VDD_SW POWER VDD_AO POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# SUPPLY PINS
# Each cell, tap and macro is joined to its own region's supply here, because a global
# connection rule limited to a region leaves the region's cells on the first rule's net.
set region [$block findRegion PD_AO]
set group [lindex [$region getGroups] 0]
set strip [lindex [$region getBoundaries] 0]
set count(VDD_SW) 0
set count(VDD_AO) 0
set count(VSS) 0
foreach inst [$block getInsts] {
    set supply [expr {[$inst getGroup] eq $group ? "VDD_AO" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "VDD"} {
            $iterm connect [$block findNet $supply]
            $iterm setSpecial
            incr count($supply)
        } elseif {$pin eq "VSS"} {
            $iterm connect [$block findNet VSS]
            $iterm setSpecial
            incr count(VSS)
        }
    }
}
set instances [llength [$block getInsts]]
puts "SUPPLY PINS $instances instances: VDD_SW $count(VDD_SW), VDD_AO $count(VDD_AO), VSS $count(VSS)"
if {$count(VSS) != $instances || $count(VDD_SW) + $count(VDD_AO) != $instances} {
    error "some instances have no supply pin joined"
}

# DOMAINS
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set_voltage_domain -name PD_AO -region PD_AO -power VDD_AO -ground VSS

# GRIDS
# Both regions get their own rails and M5 to M9 straps; VDD_AO reaches M8 and M9 only over the strip,
# which is where its two bumps lie. M8 and M9 carry no signals, so their straps are drawn at the
# layers' widest (2.0 um) and packed at the wide-metal spacing of 1.0 um, which brings a third of
# each layer to every supply. M7 straps stand at 5.4 um, so that at least one strap of each net
# crosses every 8.4 um window macro and its current climbs from M6 within a few um.
foreach {grid domain} {switched CORE always_on PD_AO} {
    define_pdn_grid -name $grid -voltage_domains $domain -starts_with GROUND -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
    add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
    add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # The default via arrays break the cut spacing above M6.
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MEND STRAPS
# Extra VDD_SW straps between the grid's own, where the settings ask for them.
set core_box [$block getCoreArea]
foreach mend $compact(mend_straps) {
    lassign $mend layer width first last
    set direction [[$tech findLayer $layer] getDirection]
    set origin [expr {double($direction eq "VERTICAL" ? [$core_box xMin] : [$core_box yMin]) / $dbu}]
    set straps [expr {int(floor(($last - $first) / 5.4)) + 1}]
    add_pdn_stripe -grid switched -layer $layer -width $width -pitch 5.4 -offset [expr {$first - $origin}] \
        -number_of_straps $straps -nets VDD_SW
    puts [format "MEND STRAPS %s %d of %.3f um from %.2f um" $layer $straps $width $first]
}

# MACRO GRIDS
# The SRAM supply pins are M4 bars across each macro; M5 straps over the macro join them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# GROUND JOIN
# pdngen keeps the two regions' grids apart. Each vertical VSS strap of the strip is continued
# across the domain gap to the strap above it, which joins the ground in metal on M5, M7 and M9.
set ground [$block findNet VSS]
set strip_top [$strip yMax]
set straps {}
foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M5 M7 M9}} {
            lappend straps [list $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
set bridge_wire [odb::dbSWire_create $ground ROUTED]
set bridges 0
foreach lower $straps {
    lassign $lower layer x1 x2 lower_bottom lower_top
    if {$lower_top > $strip_top} {
        continue
    }
    set upper_bottom ""
    foreach upper $straps {
        lassign $upper upper_layer upper_x1 upper_x2 bottom top
        if {$upper_layer eq $layer && $upper_x1 == $x1 && $upper_x2 == $x2 && $bottom > $strip_top} {
            if {$upper_bottom eq "" || $bottom < $upper_bottom} {
                set upper_bottom $bottom
            }
        }
    }
    if {$upper_bottom ne ""} {
        odb::dbSBox_create $bridge_wire [$tech findLayer $layer] $x1 $lower_top $x2 $upper_bottom STRIPE
        incr bridges
    }
}
puts "GROUND JOIN $bridges bridges across the domain gap"
if {$bridges == 0} {
    error "VSS of the strip is not joined to VSS of the switched region"
}

# CHECKS
foreach net {VDD_SW VDD_AO VSS} {
    check_power_grid -net $net -floorplanning
}

# BUMPS
# The block sits on the chip's 50 um array of 16 um pads. Columns count where the whole pad lies
# on the die, and the array is centred east-west. Rows start at the middle of the always-on
# strip and count while the whole pad lies on the die. VSS takes alternate bumps; on the compact
# die the strip row starts with a supply bump, so that it holds two VDD_AO bumps, and every other
# supply bump feeds VDD_SW.
set bump_pad $compact(bump_pad)
set bump_pitch $compact(bump_pitch)
set bump_die [$block getDieArea]
set bump_die_width [expr {double([$bump_die dx]) / $dbu}]
set bump_die_height [expr {double([$bump_die dy]) / $dbu}]
set bump_columns [expr {int(floor(($bump_die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {0.5 * ($bump_die_width - ($bump_columns - 1) * $bump_pitch)}]
set bump_y0 [expr {0.5 * double([$strip yMin] + [$strip yMax]) / $dbu}]
set bump_rows [expr {int(floor(($bump_die_height - $bump_y0 - 0.5 * $bump_pad) / $bump_pitch)) + 1}]
set vss_phase [expr {$compact(strip_row_starts_with) eq "VSS" ? 0 : 1}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        if {($row + $column) % 2 == $vss_phase} {
            set net VSS
        } elseif {$row == 0} {
            set net VDD_AO
        } else {
            set net VDD_SW
        }
        lappend bumps [list $net [format %.3f [expr {$bump_x0 + $column * $bump_pitch}]] \
            [format %.3f [expr {$bump_y0 + $row * $bump_pitch}]]]
    }
}
foreach net {VDD_AO VDD_SW VSS} {
    set bump_count($net) [llength [lsearch -all -index 0 $bumps $net]]
}
puts "BUMPS $bump_columns x $bump_rows from ([format %.3f $bump_x0], [format %.3f $bump_y0]): VDD_AO $bump_count(VDD_AO),\
    VDD_SW $bump_count(VDD_SW), VSS $bump_count(VSS)"
if {$bump_count(VDD_AO) != 2} {
    error "the strip row holds $bump_count(VDD_AO) VDD_AO bumps, not two"
}
foreach bump $bumps {
    lassign $bump net x y
    if {$x - 0.5 * $bump_pad < 0 || $x + 0.5 * $bump_pad > $bump_die_width || $y + 0.5 * $bump_pad > $bump_die_height} {
        error "the pad of bump $bump does not lie whole on the die"
    }
    puts "BUMP $bump"
}

# Every bump must land on M9 straps of its own net, and the VDD_AO bumps must stand over the strip.
# Each bump feeds every strap of its net whose centre line lies under its pad, at the pad's centre
# row and 6 um above and below it, kept inside the strap. The drop analysis takes these points as
# its sources, and the floorplan check compares them with the sign-off configuration.
set die [$block getDieArea]
set half [expr {round($bump_pad * $dbu / 2)}]
set feed_offset [expr {round(6.0 * $dbu)}]
set sources [open $out/bump_sources.txt w]
foreach bump $bumps {
    lassign $bump net x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
        error "bump $bump is not over the die"
    }
    if {$net eq "VDD_AO" && ($y < [$strip yMin] || $y > [$strip yMax])} {
        error "bump $bump is not over the always-on strip"
    }
    set landing 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
                && [$box xMax] > $x - $half && [$box xMin] < $x + $half
                && [$box yMax] > $y - $half && [$box yMin] < $y + $half} {
                incr landing
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre < $x - $half || $centre > $x + $half} {
                    continue
                }
                set inset [expr {([$box xMax] - [$box xMin]) / 2}]
                if {[$box yMax] - [$box yMin] < 2 * $inset} {
                    continue
                }
                set feeds {}
                foreach offset [list [expr {-$feed_offset}] 0 $feed_offset] {
                    set feed [expr {min(max($y + $offset, [$box yMin] + $inset), [$box yMax] - $inset)}]
                    if {$feed ni $feeds} {
                        lappend feeds $feed
                        puts $sources [format "%s %.3f %.3f" $net [expr {double($centre) / $dbu}] [expr {double($feed) / $dbu}]]
                    }
                }
            }
        }
    }
    if {$landing == 0} {
        error "bump $bump finds no M9 strap of its net under its pad"
    }
}
close $sources
puts "BUMPS [llength $bumps] land on their nets"

# Wire values above M7 for the drop analysis; the platform gives M8 and M9 none.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $out/bop_engine_pdn.odb
write_def $out/bop_engine_pdn.def
