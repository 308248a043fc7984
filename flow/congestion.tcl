set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
foreach name {CONGESTION_DB CONGESTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set out $::env(CONGESTION_OUT)
file mkdir $out
file delete $out/gcells.tsv $out/summary.txt $out/gcells.tsv.partial $out/summary.txt.partial
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# DESIGN
# The router picks its critical nets by slack and keeps the clock nets on their own layers,
# so the placed design is timed as the placement stage times it.
read_db $::env(CONGESTION_DB)
read_sdc $sdc
set_case_analysis 0 [get_ports scan_mode]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The placed database keeps the grid of the placement stage's own global route, made before
# the spare stage added its cells. It is emptied so that only this run can fill it.
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    $grid resetGrid
}

# GLOBAL ROUTE
# The layers of the routing stage. That stage sets no layer adjustment, so the router keeps its
# default of none here too. Overflow is accepted, because a congested placement must still give
# its map.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "the global router left no gcell grid in the block"
}
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
if {[llength $lines_x] < 2 || [llength $lines_y] < 2} {
    error "the gcell grid is empty ([llength $lines_x] x [llength $lines_y] lines)"
}
set die [$block getDieArea]
lappend lines_x [$die xMax]
lappend lines_y [$die yMax]
set columns [expr {[llength $lines_x] - 1}]
set rows [expr {[llength $lines_y] - 1}]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc is_worse {tile than} {
    lassign $tile ratio column row excess
    return [expr {$ratio > [lindex $than 0] || ($ratio == [lindex $than 0] && $excess > [lindex $than 3])}]
}

# CAPACITY AND USAGE
# The router counts a track that an obstruction or a supply strap takes as used, so a tile is
# full over the macros on the layers that they block and under the wider straps. The busiest
# tile that still has a free track is therefore reported beside the worst one.
set layers {M2 M3 M4 M5 M6 M7}
set table [open $out/gcells.tsv.partial w]
puts $table [join {layer direction column row x0 y0 x1 y1 capacity usage} "\t"]
set tile_over [dict create]
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    set direction [string tolower [$layer getDirection]]
    set capacity_sum 0
    set usage_sum 0
    set overflow_sum 0
    set over 0
    set full 0
    set worst {-1 0 0 0}
    set worst_open {-1 0 0 0}
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [um [lindex $lines_x $column]]
        set x1 [um [lindex $lines_x $column+1]]
        for {set row 0} {$row < $rows} {incr row} {
            set capacity [expr {int([$grid getCapacity $layer $column $row])}]
            set usage [expr {int([$grid getUsage $layer $column $row])}]
            puts $table [join [list $name $direction $column $row $x0 [um [lindex $lines_y $row]] $x1 \
                [um [lindex $lines_y $row+1]] $capacity $usage] "\t"]
            incr capacity_sum $capacity
            incr usage_sum $usage
            if {$usage > $capacity} {
                incr overflow_sum [expr {$usage - $capacity}]
                incr over
                dict set tile_over $column,$row 1
            }
            if {$capacity > 0} {
                set tile [list [expr {double($usage) / $capacity}] $column $row [expr {$usage - $capacity}]]
                if {[is_worse $tile $worst]} {
                    set worst $tile
                }
                if {$usage == $capacity} {
                    incr full
                } elseif {$usage < $capacity && [is_worse $tile $worst_open]} {
                    set worst_open $tile
                }
            }
        }
    }
    if {$capacity_sum == 0} {
        error "the router gives $name no capacity in any gcell"
    }
    dict set summary $name [list $direction $capacity_sum $usage_sum $overflow_sum $over $full $worst \
        $worst_open]
}
close $table

# SUMMARY
# A tile is over capacity where any of the six layers is.
proc tile_bounds {tile} {
    lassign $tile ratio column row
    return "([um [lindex $::lines_x $column]], [um [lindex $::lines_y $row]])\
        ([um [lindex $::lines_x $column+1]], [um [lindex $::lines_y $row+1]])"
}

set tiles [expr {$columns * $rows}]
set report [open $out/summary.txt.partial w]
puts $report "gcells $columns x $rows, [um [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]] um wide,\
    [um [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]] um high"
puts $report [format "%-6s %-10s %9s %9s %9s %10s %9s %7s %9s %-32s %9s  %s" layer direction capacity usage \
    overflow tiles_over share_pct full worst_pct worst_tile_um open_pct busiest_open_tile_um]
set total_capacity 0
set total_usage 0
set total_overflow 0
foreach name $layers {
    lassign [dict get $summary $name] direction capacity usage overflow over full worst worst_open
    puts $report [format "%-6s %-10s %9d %9d %9d %10d %9.3f %7d %9.1f %-32s %9.1f  %s" $name $direction \
        $capacity $usage $overflow $over [expr {100.0 * $over / $tiles}] $full [expr {100.0 * [lindex $worst 0]}] \
        [tile_bounds $worst] [expr {100.0 * [lindex $worst_open 0]}] [tile_bounds $worst_open]]
    incr total_capacity $capacity
    incr total_usage $usage
    incr total_overflow $overflow
}
set over [dict size $tile_over]
puts $report [format "%-6s %-10s %9d %9d %9d %10d %9.3f" all "" $total_capacity $total_usage $total_overflow \
    $over [expr {100.0 * $over / $tiles}]]
close $report

# The map is kept only when the router has filled the grid.
if {$total_usage == 0} {
    error "the gcell grid holds no usage on M2 to M7"
}
file rename -force $out/gcells.tsv.partial $out/gcells.tsv
file rename -force $out/summary.txt.partial $out/summary.txt
puts "CONGESTION overflow $total_overflow tracks, $over of $tiles tiles over capacity\
    ([format %.3f [expr {100.0 * $over / $tiles}]]%)"
