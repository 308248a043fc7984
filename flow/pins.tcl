# EDGES
# The strip spans the core's south rows; the pricing band lies between it and the segment buffers.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set band_top $core_ury
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set strip_edge [format "%.3f-%.3f" $core_lly [expr {$strip_ury - 0.5}]]
set band_edge [format "%.3f-%.3f" [expr {$strip_ury + 1.0}] [expr {$band_top - 1.0}]]

# CANDIDATE STREAM
# cand_ready leaves through a clamp in the strip, so its pin stays within the strip's height.
set_io_pin_constraint -region left:$strip_edge -pin_names {cand_ready}
set_io_pin_constraint -region left:$band_edge -pin_names [get_ports {cand_valid cand_data* cand_table cand_last}]

# SEQUENCE STREAM
set_io_pin_constraint -region right:$strip_edge -pin_names [get_ports {seq_valid seq_ready seq_data* seq_last}]

# REGISTER PORT, HANDSHAKE, SCAN, CLOCKS AND RESETS
place_pin -pin_name clk -layer M5 -location [list [expr {0.5 * $die_width}] 0.0] -force_to_die_boundary
set_io_pin_constraint -region bottom:* -pin_names [get_ports {reg_* pwr_* scan_* rst_n}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
