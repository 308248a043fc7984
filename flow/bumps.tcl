# BUMPS
# The block sits on the chip's 50 um array of 16 um pads. The array is centred east-west
# on the die, and its lowest row runs along the middle of the always-on strip, so the two
# supply bumps of that row are the ones nearest the strip and take VDD_AO. VSS takes
# alternate bumps, and every other bump feeds VDD_SW.
set bump_pad 16.0
set bump_pitch 50.0
set bump_die [$block getDieArea]
set bump_die_width [expr {double([$bump_die dx]) / $dbu}]
set bump_die_height [expr {double([$bump_die dy]) / $dbu}]
set bump_columns [expr {int(floor(($bump_die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {0.5 * ($bump_die_width - ($bump_columns - 1) * $bump_pitch)}]
set bump_y0 [expr {0.5 * double([$strip yMin] + [$strip yMax]) / $dbu}]
set bump_rows [expr {int(floor(($bump_die_height - $bump_y0) / $bump_pitch)) + 1}]

set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        if {($row + $column) % 2 == 0} {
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
    puts "BUMP $bump"
}
