set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FIX_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}

# SCRATCH LAYOUT
# The router moves neighbouring nets and clock trunks when it routes a change, so every net
# that the fix leaves alone is held here as a special net, its wiring as special shapes. Only
# the changed nets are routed, and their wiring is spliced into the patched layout.
read_def $out/patched.def
set block [ord::get_db_block]
set changed [dict create]
set stream [open $out/changed_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set changed $name 1
}
close $stream

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "FIX ROUTE $held nets held as special with $shapes shapes, [dict size $changed] nets to route"

# ROUTING
# M1 to M5 only, so that the masks of M6 and above are reused.
set_routing_layers -signal M2-M5
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
write_def $out/routed_scratch.def
