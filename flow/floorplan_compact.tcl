set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
set start_pins_file $::env(START_PINS)
set out build/floorplan
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $netlist
link_design bop_engine
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The compact outline: the largest die at the set aspect whose area stays within the outline
# goal, with the margin of 1.0, an even number of rows and a whole number of sites.
source flow/compact.tcl
set site_width 0.054
set row_height 0.27
set margin $compact(margin)
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_width_max [expr {sqrt($compact(die_area_max) * $compact(aspect))}]
set die_height_max [expr {$die_width_max / $compact(aspect)}]
set rows [expr {2 * int(floor(($die_height_max - 2 * $margin) / $row_height / 2.0))}]
set sites [expr {int(floor(($die_width_max - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set die_area [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]
if {$die_area > $compact(die_area_max)} {
    error "die of [format %.1f $die_area] um2 exceeds the outline goal"
}
puts [format "OUTLINE die %.3f x %.3f um, %.1f um2 (at most %.0f)" [expr {$core_width + 2 * $margin}] \
    [expr {$core_height + 2 * $margin}] $die_area $compact(die_area_max)]

# ALWAYS-ON STRIP
# The strip keeps the 46 rows of 1.0. An even number of rows puts a ground rail on its upper edge.
set strip_rows $compact(strip_rows)
set strip_height [expr {$strip_rows * $row_height}]
set strip_share [expr {double($strip_rows) / $rows}]
if {$strip_rows % 2 != 0 || $strip_share > 0.12} {
    error "always-on strip of $strip_rows rows takes [format %.1f [expr {100 * $strip_share}]]% of the core"
}
set strip_ury [expr {$core_lly + $strip_height}]

# The region reaches one row into the empty gap above the strip, because the grid drops the vias
# of a rail that lies on a region's edge.
set region [odb::dbRegion_create $block PD_AO]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round(($strip_ury + $row_height) * $dbu)}]
set group [odb::dbGroup_create $region PD_AO]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "FLOORPLAN design area %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
    $design_area $core_width $core_height $rows [expr {100.0 * $design_area / ($core_width * $core_height)}]]

# DOMAIN GAP
# Two rows above the strip are left empty, so that each domain's grid owns its own rails.
set domain_gap [expr {2 * $row_height}]
foreach row [$block getRows] {
    set row_y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    if {$row_y > $strip_ury - 0.01 && $row_y < $strip_ury + $domain_gap - 0.01} {
        odb::dbRow_destroy $row
    }
}

# TRACKS
source $platform/openRoad/make_tracks.tcl

# STRIP MEMBERS
# Everything outside u_core is always-on: the register shell, the handshake, the clamps and the top's own cells.
set always_on 0
foreach inst [$block getInsts] {
    if {![regexp {^u_core[/.]} [$inst getName]]} {
        $group addInst $inst
        incr always_on
    }
}
puts [format "STRIP %d rows, %.3f um, %.1f%% of the core, %d instances" \
    $strip_rows $strip_height [expr {100 * $strip_share}] $always_on]

# MACROS
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set table [open $out/macro_inputs.txt w]
puts $table [format "core %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_width $core_height]
puts $table [format "strip %.3f" $strip_height]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] >= 0} {
        puts $table [format "macro %s %s %.3f %.3f" [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    }
}
close $table
exec $python flow/macros_compact.py --segment-channel $compact(segment_channel) \
    --window-channel $compact(window_channel) --strip-gap $compact(strip_gap) --band-min $compact(band_min) \
    --channel-density $compact(channel_density) \
    $out/macro_inputs.txt $out/macro_place.tcl >@ stdout 2>@ stderr
source $out/macro_place.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] was not placed"
        }
        $inst setPlacementStatus FIRM
    }
}

# TAPS
# Rows are kept 1 um off each macro. The segment-buffer and trace channels leave rows of 11 to
# 12.5 um, too short for a tap of their own, and their end caps are tap cells.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo
set strip_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set location [$inst getLocation]
        if {[lindex $location 1] < round($strip_ury * $dbu)} {
            $group addInst $inst
            incr strip_taps
        }
    }
}
puts "TAPS $strip_taps in the strip"

# PINS
# The ports of 1.1 on the same sides and in the same order, spaced again along the compact edges.
source flow/pins_compact.tcl

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
