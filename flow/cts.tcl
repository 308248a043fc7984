set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bop_engine.sdc"}]
set out build/cts
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, in one session.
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
read_db build/place/bop_engine.odb
read_sdc $sdc
# As in placement, scan_mode is held at 0 (see flow/place.tcl).
set_case_analysis 0 [get_ports scan_mode]
source $platform/setRC.tcl
# The platform's clock wire is far more resistive than M5, where the tree is routed.
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_touch [get_cells {*u_clamp *u_clamp_and *u_clamp_inv *u_scan_mode_inv *u_icg}]

source flow/domains.tcl
remember_cells

# A grade's own settings, where given. The defaults are those of the earlier releases.
set layout(always_on_buffers) 0
set layout(macro_feed_per_um) 0.0
set layout(macro_clock_offset) 0.0
set layout(setup_margin) 10
set layout(branch_delay) {}
set layout(macro_drive_buffer) BUFx16f_ASAP7_75t_R
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

# MACRO CLOCK PINS
# Each macro is the only load of its own clock gate. Its clock pins leave the net for the
# tree build, so the builder puts no macro on a tree of its own, and come back after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend macro_clocks [list $iterm $net]
            }
        }
    }
}
foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
}
puts "MACRO CLOCK PINS [llength $macro_clocks] taken off their gates"

# ALWAYS-ON BRANCH
# The always-on clk flops (the clk part of u_power and chain 9) hang on a buffer of their
# own in the strip next to the clk pin, so no switched cell drives an always-on clock pin.
set clock_net [[$block findBTerm clk] getNet]
set always_on_pins {}
foreach iterm [$clock_net getITerms] {
    if {[always_on [$iterm getInst]]} {
        lappend always_on_pins [get_pins -of_objects [get_cells [$iterm getInst]] -filter "name == [[$iterm getMTerm] getName]"]
    }
}
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {double([$pin_box xMin]) / $dbu}]
set strip_box [lindex [[$block findRegion PD_AO] getBoundaries] 0]
set root_y [expr {double([$strip_box yMin]) / $dbu + 2.0}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $always_on_pins -location [list $root_x $root_y] \
    -buffer_name clk_always_on_root -net_name clk_always_on
set always_on_root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $always_on_pins 0]] \
    -filter "direction == output"]]
puts "ALWAYS-ON CLOCK [llength $always_on_pins] clock pins behind their own root buffer"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -max_skew 30 -no_gate_clones

# MACRO CLOCKS
# The macro clock pins rejoin their gates, each behind a strong buffer, because a macro
# clock pin takes 25 fF and a clock gate alone gave 160 ps of slew at SS there.
set macro_gates {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    $iterm connect $net
    set gate [[driver_of $net] getInst]
    if {[lsearch $macro_gates $gate] < 0} {
        lappend macro_gates $gate
    }
}
foreach gate $macro_gates {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    insert_buffer -buffer_cell $layout(macro_drive_buffer) -load_pins $pins -buffer_name macro_clock_drive \
        -net_name macro_clock
}
place_new_cells "clock tree"

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the mean arrival of the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
puts "TIMING clock tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MACRO BALANCE
# The builder took each macro gate for a sink at the registers' latency, so its macro was
# clocked a gate, a buffer and a wire later. Each gate moves up its branch, past buffers
# only, to the net from which its macro best meets the registers' mean arrival. A buffer
# of its own at that net's driver carries the clock to the gate, because nine gates hung
# straight on one upper net slowed that net and every register behind it.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "no clk arrival at $pin"
}

proc macro_clock_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend pins $load
            }
        }
    }
    return $pins
}

# The feed buffer stands at the driver of its new net and drives the wire up to the gate. Where
# the settings give a delay per um, that wire is added to the 45 ps of the buffer, and the macros
# can aim at an offset from the registers' mean.
set feed_delay 45.0
set register_mean [mean_clock_arrival clk slow]
set macro_target [expr {$register_mean + $layout(macro_clock_offset)}]
foreach gate $macro_gates {
    set macro_pin [[lindex [macro_clock_pins $gate] 0] getName]
    set macro_late [late_arrival $macro_pin]
    set net [[$gate findITerm CLK] getNet]
    set driver [driver_of $net]
    set start [late_arrival [$driver getName]]
    set gate_box [$gate getBBox]
    set best ""
    set best_gap [expr {abs($macro_late - $macro_target)}]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
        set earlier [expr {$driver eq "" ? $start : $start - [late_arrival [$driver getName]]}]
        set feed $feed_delay
        if {$driver ne ""} {
            set box [[$driver getInst] getBBox]
            set wire [expr {(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / double($dbu)}]
            set feed [expr {$feed_delay + $layout(macro_feed_per_um) * $wire}]
        }
        set gap [expr {abs($macro_late - $earlier + $feed - $macro_target)}]
        if {$gap < $best_gap && $driver ne ""} {
            set best $driver
            set best_gap $gap
        }
    }
    set moved "stays"
    if {$best ne ""} {
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [$best getNet]
        set box [[$best getInst] getBBox]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins [[$gate findITerm CLK] getName]] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name macro_gate_feed -net_name macro_gate_clock
        $gate setDoNotTouch 1
        set moved "fed from [[$best getNet] getName]"
    }
    puts [format "MACRO CLOCK %s at %.1f ps, registers %.1f ps, gate %s" $macro_pin $macro_late $register_mean $moved]
}
place_new_cells "macro balance"
estimate_parasitics -placement
foreach gate $macro_gates {
    foreach iterm [macro_clock_pins $gate] {
        puts [format "MACRO CLOCK %s now at %.1f ps" [$iterm getName] [late_arrival [$iterm getName]]]
    }
}

# ALWAYS-ON BALANCE
# The always-on branch leaves the clk net ahead of the tree, so its flops, the clamp enable
# among them, can be clocked early. Where the settings ask for it, a set number of strip buffers
# go in front of its root buffer. The number is read from sign-off, because the placement's wire
# estimate here does not show the gap that the routed tree opens.
proc always_on_gap {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival [get_full_name $pin]]}]
    }
    return [expr {[mean_clock_arrival clk slow] - $total / [llength $pins]}]
}
if {$layout(always_on_buffers) > 0} {
    set feed_pin [get_full_name $always_on_root]/A
    for {set step 1} {$step <= $layout(always_on_buffers)} {incr step} {
        puts [format "ALWAYS-ON CLOCK %.1f ps before the registers' mean with %d buffers in front" \
            [always_on_gap $always_on_pins] [expr {$step - 1}]]
        insert_buffer -buffer_cell $layout(always_on_buffer) -load_pins [get_pins $feed_pin] \
            -location [list $root_x $root_y] -buffer_name clk_always_on_delay -net_name clk_always_on_feed
        set feed_driver [get_pins -of_objects [get_nets -of_objects [get_pins $feed_pin]] -filter "direction == output"]
        set feed_pin [get_full_name [get_cells -of_objects $feed_driver]]/A
        place_new_cells "always-on balance"
        estimate_parasitics -placement
    }
    puts [format "ALWAYS-ON CLOCK %.1f ps before the registers' mean with %d buffers in front" \
        [always_on_gap $always_on_pins] $layout(always_on_buffers)]
}
# BRANCH DELAYS
# Where the settings name a clock gate, buffers go in front of its clock pin until its registers
# stand a set gap after those of a reference gate at FF, so that its registers are clocked later
# while the registers' mean stays where it is. Both gaps to the mean are printed at each step.
proc branch_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend pins [get_pins [$iterm getName]]
                } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $pins
}

proc branch_gap {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no clk arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins] - [mean_clock_arrival clk $corner]}]
}

proc find_gate {name} {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate eq "NULL"} {
        error "no clock gate $name"
    }
    return $gate
}

foreach {gate_name reference_name least_gap cell most} $layout(branch_delay) {
    set gate [find_gate $gate_name]
    set pins [branch_registers $gate]
    set reference_pins [branch_registers [find_gate $reference_name]]
    set box [$gate getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for {set step 0} {1} {incr step} {
        set fast [branch_gap $pins fast]
        set reference_fast [branch_gap $reference_pins fast]
        puts [format "BRANCH DELAY %s, %d registers, %d buffers: %+.1f ps from the mean at SS, %+.1f ps at FF, %+.1f ps after %s at FF" \
            $gate_name [llength $pins] $step [branch_gap $pins slow] $fast [expr {$fast - $reference_fast}] $reference_name]
        if {$fast - $reference_fast >= $least_gap} {
            break
        }
        if {$step == $most} {
            error "$gate_name stands less than $least_gap ps after $reference_name at FF with $most buffers"
        }
        $gate setDoNotTouch 0
        insert_buffer -buffer_cell $cell -load_pins [get_pins [[$gate findITerm CLK] getName]] -location $location \
            -buffer_name branch_delay -net_name branch_delay_clock
        $gate setDoNotTouch 1
        place_new_cells "branch delay"
        estimate_parasitics -placement
    }
}
report_clock_skew -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_tree.rpt
if {[info exists ::env(CTS_TRIAL)]} {
    write_db $out/bop_engine_tree.odb
    exit
}

# REPAIR
# The macros ask 50 ps of hold at every corner from a typical-only view, so hold is padded
# 10 ps past zero at the fast corner.
repair_design
place_new_cells "design repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $layout(setup_margin)
place_new_cells "setup repair"
estimate_parasitics -placement
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "HOLD BUFFERS $hold_buffers"
place_new_cells "hold repair"
connect_supplies "clock tree"
check_always_on_drivers {CLK SE}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts "TIMING repaired"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
if {[file exists flow/clock_report.tcl]} {
    source flow/clock_report.tcl
    report_clock_tree $out/clock_tree.txt
}

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v
