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
read_db $::env(PLACED_DB)
read_sdc $sdc
source $platform/setRC.tcl
set_case_analysis 0 [get_ports scan_mode]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/domains.tcl
remember_cells

# GROUP CONTENTS
# Inputs are tied so that every gate's output rests low. Each entry is name, master and tie.
set reach_um 25.0
set group_rows {
    {{flop_0 SDFHx1 low} {xor2 XOR2x2 low} {tie_low TIELOx1 {}} {inv_0 INVx2 high}}
    {{flop_1 SDFHx1 low} {ao22 AO22x1 low} {tie_high TIEHIx1 {}} {inv_1 INVx2 high}}
    {{buf BUFx4 low} {nand2 NAND2x1 high} {nor2 NOR2x1 high} {and2 AND2x2 low} {or2 OR2x2 low} {ao21 AO21x1 low}
     {oa21 OA21x2 low}}
}
proc master_of {cell} {
    set master [$::db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no master $cell"
    }
    return $master
}
set row_widths {}
foreach row $group_rows {
    set width 0
    foreach entry $row {
        incr width [[master_of [lindex $entry 1]] getWidth]
    }
    lappend row_widths $width
}

# REGIONS
set strip [lindex [[$block findRegion PD_AO] getBoundaries] 0]
set strip_top [$strip yMax]
proc region_of {y} {
    return [expr {$y < $::strip_top ? "strip" : "switched"}]
}

# ROWS
# Rows of one height form a level, each with its free spans: the row less every fixed
# cell and hard blockage on it.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        lappend fixed_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend fixed_boxes [$blockage getBBox]
}
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach fixed $fixed_boxes {
        if {[$fixed yMin] >= [$box yMax] || [$fixed yMax] <= [$box yMin]} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {[$fixed xMax] <= $low || [$fixed xMin] >= $high} {
                lappend cut $span
                continue
            }
            if {[$fixed xMin] > $low} {
                lappend cut [list $low [$fixed xMin]]
            }
            if {[$fixed xMax] < $high} {
                lappend cut [list [$fixed xMax] $high]
            }
        }
        set spans $cut
    }
    set y [$box yMin]
    dict lappend levels $y [list [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] $spans]
}
set level_ys [lsort -integer [dict keys $levels]]
set row_height [expr {[lindex $level_ys 1] - [lindex $level_ys 0]}]

# CHANNELS AND MACROS
# Grid points under a macro or in a channel blockage of the floorplan are dropped. The channel
# blockages guide global placement only and are gone from the placed database, so they are
# read from the floorplan's DEF.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro]
    }
}
set channels 0
set text [read [open $::env(FLOORPLAN_DEF)]]
if {![regexp {\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES} $text -> section]} {
    error "no blockages in $::env(FLOORPLAN_DEF)"
}
foreach {-> x1 y1 x2 y2} [regexp -all -inline {PLACEMENT[^;]*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $section] {
    lappend keepouts [list $x1 $y1 $x2 $y2 channel]
    incr channels
}
puts "KEEPOUTS [llength $keepouts], $channels of them channel blockages"

proc kept_out {x y} {
    foreach box $::keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# CELLS TO REACH
# Every placed standard cell, taps and end caps included, by the centre of its box.
proc find_targets {} {
    set ::targets(strip) {}
    set ::targets(switched) {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [regexp {(^|\.)spare_g\d+_} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::targets([region_of $y]) [list $x $y]
    }
}
find_targets

# GROUP PLACEMENT
# A group takes three adjacent rows of its region. In each row its cells abut in the free span
# nearest the point, and a row whose nearest free span lies over 3 um from the point is refused.
set used {}
proc span_in_level {y width point_x} {
    set best ""
    foreach row [dict get $::levels $y] {
        lassign $row orient origin site spans
        foreach span $spans {
            lassign $span low high
            set free [list [list $low $high]]
            foreach taken $::used {
                lassign $taken taken_y taken_low taken_high
                if {$taken_y != $y} {
                    continue
                }
                set cut {}
                foreach piece $free {
                    lassign $piece piece_low piece_high
                    if {$taken_high <= $piece_low || $taken_low >= $piece_high} {
                        lappend cut $piece
                        continue
                    }
                    if {$taken_low > $piece_low} {
                        lappend cut [list $piece_low $taken_low]
                    }
                    if {$taken_high < $piece_high} {
                        lappend cut [list $taken_high $piece_high]
                    }
                }
                set free $cut
            }
            foreach piece $free {
                lassign $piece piece_low piece_high
                set x [expr {$point_x - $width / 2}]
                set x [expr {max($x, $piece_low)}]
                set x [expr {min($x, $piece_high - $width)}]
                set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
                # A span narrower than the row of the group holds none of it.
                if {$x < $piece_low || $x + $width > $piece_high} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $point_x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $orient]
                }
            }
        }
    }
    return $best
}

proc find_place {region point_x point_y} {
    set index -1
    set nearest ""
    for {set i 0} {$i < [llength $::level_ys]} {incr i} {
        set y [lindex $::level_ys $i]
        set distance [expr {abs($y + $::row_height / 2 - $point_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set index $i
        }
    }
    foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
        set first [expr {$index + $shift - 1}]
        if {$first < 0 || $first + 2 >= [llength $::level_ys]} {
            continue
        }
        set ys [lrange $::level_ys $first [expr {$first + 2}]]
        if {[lindex $ys 2] - [lindex $ys 0] != 2 * $::row_height} {
            continue
        }
        set place {}
        foreach y $ys width $::row_widths {
            if {[region_of $y] ne $region} {
                set place {}
                break
            }
            set span [span_in_level $y $width $point_x]
            if {$span eq "" || [lindex $span 0] > 3 * $::dbu} {
                set place {}
                break
            }
            lappend place [list $y [lindex $span 1] [lindex $span 2]]
        }
        if {[llength $place] == 3} {
            return $place
        }
    }
    return ""
}

# A group's centre is the centre of the box around its cells.
proc center_of {place} {
    set xs {}
    set ys {}
    foreach row $place width $::row_widths {
        lassign $row y x
        lappend xs $x [expr {$x + $width}]
        lappend ys $y [expr {$y + $::row_height}]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc reserve {place} {
    foreach row $place width $::row_widths {
        lassign $row y x
        lappend ::used [list $y $x [expr {$x + $width}]]
    }
}

proc uncovered {region centers} {
    set reach [expr {$::reach_um * $::dbu}]
    set left {}
    foreach target $::targets($region) {
        lassign $target x y
        set covered 0
        foreach center $centers {
            if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $target
        }
    }
    return $left
}

# GRID AND COVERAGE
# The grid of each region starts at about 25 um a step. The strip is one level of points at
# mid-height, spaced so that each point's diamond still spans the strip. Groups are then added
# at the place that reaches the most of the remaining cells, until every cell is reached.
set groups {}
set dropped 0
foreach region {switched strip} {
    set xs {}
    set region_ys {}
    foreach y $level_ys {
        if {[region_of $y] ne $region} {
            continue
        }
        lappend region_ys $y
        foreach row [dict get $levels $y] {
            foreach span [lindex $row 3] {
                lappend xs {*}$span
            }
        }
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [lindex $region_ys 0]
    set high_y [expr {[lindex $region_ys end] + $row_height}]
    set width [expr {$high_x - $low_x}]
    set height [expr {$high_y - $low_y}]
    if {$region eq "strip"} {
        set step_x [expr {2 * ($reach_um * $dbu - $height / 2.0)}]
        set columns [expr {int(ceil($width / $step_x))}]
        set ys [list [expr {$low_y + $height / 2.0}]]
    } else {
        set columns [expr {int(ceil($width / ($reach_um * $dbu)))}]
        set lines [expr {int(ceil($height / ($reach_um * $dbu)))}]
        set ys {}
        for {set j 0} {$j < $lines} {incr j} {
            lappend ys [expr {$low_y + ($j + 0.5) * $height / $lines}]
        }
    }
    set centers {}
    foreach y $ys {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$low_x + ($i + 0.5) * $width / $columns}]
            if {[kept_out $x $y]} {
                incr dropped
                continue
            }
            set place [find_place $region $x $y]
            if {$place eq ""} {
                incr dropped
                continue
            }
            reserve $place
            lappend groups [list $region grid $place]
            lappend centers [center_of $place]
        }
    }
    set grid_count [llength $centers]

    set refused {}
    while {[llength [set left [uncovered $region $centers]]] > 0} {
        set reach [expr {$reach_um * $dbu}]
        set best ""
        set seen [dict create]
        foreach candidate $left {
            lassign $candidate x y
            set key "[expr {$x / (2 * $dbu)}],[expr {$y / (2 * $dbu)}]"
            if {[dict exists $seen $key] || [lsearch -exact $refused $key] >= 0} {
                continue
            }
            dict set seen $key 1
            set count 0
            foreach target $left {
                if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) <= $reach} {
                    incr count
                }
            }
            if {$best eq "" || $count > [lindex $best 0]} {
                set best [list $count $x $y $key]
            }
        }
        if {$best eq ""} {
            error "[llength $left] $region cells cannot be reached, first at [lindex $left 0]"
        }
        lassign $best count x y key
        set place [find_place $region $x $y]
        if {$place eq ""} {
            lappend refused $key
            continue
        }
        reserve $place
        lappend groups [list $region coverage $place]
        lappend centers [center_of $place]
    }
    puts [format "GRID %s: %d x %d points, %d groups on the grid, %d added for coverage" $region \
        $columns [llength $ys] $grid_count [expr {[llength $centers] - $grid_count}]]
}
puts "GRID POINTS DROPPED $dropped (macro, channel or no free rows)"

# SPARE CELLS
# Switched spares go into u_core and strip spares stay at the top, so each one falls in its
# domain by name as well as by region. Supplies are joined here, because a cell created after
# placement takes the first supply rule. Gates and ties are kept from repair. Flops stay free,
# because the tree builder stops on a dont_touch register.
set vdd(strip) [$block findNet VDD_AO]
set vdd(switched) [$block findNet VDD_SW]
set vss [$block findNet VSS]
set spares {}
set number 0
foreach spare_group $groups {
    lassign $spare_group region origin place
    incr number
    set prefix [format [expr {$region eq "switched" ? "u_core.spare_g%02d" : "spare_g%02d"}] $number]
    set tie(low) [odb::dbNet_create $block ${prefix}_low]
    set tie(high) [odb::dbNet_create $block ${prefix}_high]
    foreach entries $group_rows row $place {
        lassign $row y x orient
        foreach entry $entries {
            lassign $entry name cell level
            set master [master_of $cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            if {$region eq "strip"} {
                $::group addInst $inst
            }
            foreach mterm [$master getMTerms] {
                set iterm [$inst findITerm [$mterm getName]]
                switch [$mterm getSigType] {
                    POWER { $iterm connect $vdd($region); $iterm setSpecial }
                    GROUND { $iterm connect $vss; $iterm setSpecial }
                    default {
                        if {[$mterm getIoType] eq "INPUT"} {
                            $iterm connect $tie($level)
                        } elseif {$cell eq "TIELOx1"} {
                            $iterm connect $tie(low)
                        } elseif {$cell eq "TIEHIx1"} {
                            $iterm connect $tie(high)
                        }
                    }
                }
            }
            if {![string match SDFH* $cell]} {
                $inst setDoNotTouch 1
            }
            lappend spares [list $inst $region $number $origin]
        }
    }
}
puts "SPARES [llength $spares] cells in $number groups"

# LEGALIZATION
# The spares stand at their places, and the cells that they cover move aside.
detailed_placement
check_placement -verbose

# SPARE CHECK
# Each spare must sit on a row of its region, carry its domain in its name, belong to the
# strip's group exactly when it is in the strip, and take that region's supply.
set faults {}
array set counted {strip,cells 0 switched,cells 0 strip,groups 0 switched,groups 0 strip,flops 0 switched,flops 0}
foreach spare $spares {
    lassign $spare inst region number origin
    set name [$inst getName]
    set box [$inst getBBox]
    if {[region_of [$box yMin]] ne $region || [region_of [expr {[$box yMax] - 1}]] ne $region} {
        lappend faults "$name lies outside the $region rows"
    }
    if {![dict exists $levels [$box yMin]]} {
        lappend faults "$name is not on a row"
    }
    if {[regexp {^u_core\.} $name] != ($region eq "switched")} {
        lappend faults "$name is named outside its domain"
    }
    if {[always_on $inst] != ($region eq "strip")} {
        lappend faults "$name is in the wrong placement group"
    }
    if {[[$inst findITerm VDD] getNet] ne $vdd($region)} {
        lappend faults "$name takes [[[$inst findITerm VDD] getNet] getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name moved in legalization"
    }
    incr counted($region,cells)
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr counted($region,flops)
    }
}
foreach spare_group $groups {
    incr counted([lindex $spare_group 0],groups)
}
foreach region {switched strip} {
    puts [format "SPARES %s: %d groups, %d cells, %d flops" $region $counted($region,groups) \
        $counted($region,cells) $counted($region,flops)]
}

# REACH
# Measured again over the legalized cells.
find_targets
foreach region {switched strip} {
    set centers {}
    foreach spare_group $groups {
        if {[lindex $spare_group 0] eq $region} {
            lappend centers [center_of [lindex $spare_group 2]]
        }
    }
    set worst 0
    foreach target $targets($region) {
        lassign $target x y
        set nearest ""
        foreach center $centers {
            set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    puts [format "REACH %s: %.2f um worst over %d cells (limit %.1f)" $region [expr {$worst / $dbu}] \
        [llength $targets($region)] $reach_um]
    if {$worst > $reach_um * $dbu} {
        lappend faults "$region reach [expr {$worst / $dbu}] um"
    }
}

# UNCONSTRAINED ENDPOINTS
# The ties hold every data, scan and enable pin of a spare flop constant, so the timer takes
# none of them as an endpoint. The clock pins are tied low as well and are listed apart.
set report $out/spares_check_setup.txt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set stream [open $report]
set flagged [regexp -all -line {spare_g} [read $stream]]
close $stream
puts "UNCONSTRAINED spare endpoints: $flagged"
if {$flagged > 0} {
    lappend faults "$flagged spare pins are unconstrained endpoints"
}
set report $out/spares_unclocked.txt
sta::redirect_file_begin $report
check_setup -verbose -no_clock
sta::redirect_file_end
set stream [open $report]
set text [read $stream]
close $stream
puts "UNCLOCKED register pins: [regexp -all -line {spare_g\d+_flop_\d/CLK$} $text] spare clock pins tied low,\
    [regexp -all -line {^  (?!.*spare_g)} $text] others"

if {[llength $faults]} {
    error "spare check: [llength $faults] faults, first [lrange $faults 0 4]"
}
puts "SPARE CHECK passed"

connect_supplies "spares"

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v
