set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "build/final"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# One corner a session, so that each view gets its own corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_db $layout/bop_engine.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The views are written from a copy of the SDC without the ports' driving cells, because
# a view would count the clock port's driver into every arc, and the chip's own drivers
# take their place.
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set copy [open $out/views_${mode}_$corner.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $out/views_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

# A shift session reads the SPEF that its corner's functional session wrote, and writes the
# shift mode's timing view, and at TT its SDC.
if {$mode ne "func"} {
    read_spef $out/bop_engine_$corner.spef
    write_timing_model -library_name bop_engine_${mode}_$corner $out/bop_engine_${mode}_$corner.lib
    if {$corner eq "TT"} {
        write_sdc -no_timestamp $out/bop_engine_$mode.sdc
    }
    exit
}

# PARASITICS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/bop_engine_$corner.spef

# VIEWS
write_timing_model -library_name bop_engine_$corner $out/bop_engine_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/bop_engine.lef
    write_sdc -no_timestamp $out/bop_engine_func.sdc
    write_verilog -include_pwr_gnd $out/bop_engine_pg.v
}
