# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(POWER_DEF)

# PARASITICS AND CONSTRAINTS
read_spef $::env(POWER_SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

# STANDARD CELLS AND MACROS
set cell_w 0.0
set macro_w 0.0
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[string match fake* [get_property $inst ref_name]]} {
        set macro_w [expr {$macro_w + $power}]
    } else {
        set cell_w [expr {$cell_w + $power}]
    }
}
set clk_pin [get_ports clk]
puts [format "IDLE POWER cell_mw %.4f macro_mw %.4f total_mw %.4f" [expr {$cell_w * 1e3}] [expr {$macro_w * 1e3}] [expr {($cell_w + $macro_w) * 1e3}]]
puts "IDLE CLOCK ACTIVITY [get_property [get_pins -of_objects [get_nets clk] -filter direction==input] activity]"

# SPARE CELLS
# Tied spares only leak, so their idle power is their leakage in the tied state.
set spare_w 0.0
set spares [get_cells -quiet *spare_g*]
foreach inst $spares {
    set spare_w [expr {$spare_w + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "IDLE SPARES cells %d uw %.4f" [llength $spares] [expr {$spare_w * 1e6}]]
