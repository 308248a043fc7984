# MODE
# The flow leaves SIGNOFF_MODE unset and gets the functional clocks with scan_en and
# scan_mode free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bop_engine_1ghz.sdc: unknown mode $mode"
}

# CLOCKS
# Budgets and bounds that follow the core cycle take the functional period in every mode.
set func_period 1000
if {$mode eq "shift"} {
    set core_period 10000
    set reg_period 10000
} else {
    set core_period $func_period
    set reg_period 5000
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# MODES
if {$mode eq "func"} {
    # Functional mode: scan is off, so the clock gates, resets and clamps follow the logic.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: no chain shifts, so every flop loads its functional input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_mode holds the clock gates open, bypasses the reset synchronizers
    # and lifts the clamps; scan_en stays free, so capture paths are timed as well.
    set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# STREAM BUDGETS
# The neighbours on both streams run on the same clock, so each budget keeps its share of the
# core period: 40% in and 44.8% out. Shift mode keeps the functional figures.
set stream_in [expr {0.4 * $func_period}]
set stream_out [expr {0.448 * $func_period}]

# CANDIDATE STREAM
set cand_inputs [get_ports {cand_valid cand_data[*] cand_table cand_last}]
set_input_delay {*}$core_edge -max $stream_in $cand_inputs
set_input_delay {*}$core_edge -min 0 $cand_inputs
set_output_delay {*}$core_edge -max $stream_out [get_ports cand_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cand_ready]

# SEQUENCE STREAM
set_input_delay {*}$core_edge -max $stream_in [get_ports seq_ready]
set_input_delay {*}$core_edge -min 0 [get_ports seq_ready]
set seq_outputs [get_ports {seq_valid seq_data[*] seq_last}]
set_output_delay {*}$core_edge -max $stream_out $seq_outputs
set_output_delay {*}$core_edge -min 0 $seq_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 2500 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 2500 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# POWER HANDSHAKE
set_input_delay {*}$reg_edge -max 2500 [get_ports pwr_req]
set_input_delay {*}$reg_edge -min 0 [get_ports pwr_req]
set_output_delay {*}$reg_edge -max 2500 [get_ports {pwr_ack pwr_idle}]
set_output_delay {*}$reg_edge -min 0 [get_ports {pwr_ack pwr_idle}]

# SCAN
# Chain 8 is the always-on reg_clk chain; every other chain and both controls are on clk.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay {*}$core_edge -max 2500 $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max 2500 $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$reg_edge -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_edge -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[8]}]

set_input_delay {*}$core_edge -max 2500 $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls

# scan_en and scan_mode are timed on clk and also reach the reg_clk chain, where they
# arrive as a crossing. Both are static while the chains shift, so that path is bounded
# to one register cycle in place of the core cycle of the other crossings.
set_max_delay -ignore_clock_latency -from $scan_controls -to [get_clocks reg_clk] 5000

if {$mode ne "shift"} {
    # The scan data ports of the clk chains have a 2.5 ns budget, which is longer than a core
    # cycle. They carry data only while scan_en is high, in shift at 10 ns, so at the functional
    # clock their paths are given four core cycles, with hold kept at the launch edge. Four
    # cycles of 1.0 ns leave the 1.5 ns inside that three cycles left at 1.25 ns. The equivalence
    # check of each netlist with scan_en and scan_mode held at 0 proves that no scan_in bit
    # reaches a functional register then, and scan_out is read only in shift. Chain 8 runs on
    # reg_clk, whose 5 ns cycle holds its budget, so it keeps one cycle.
    set_multicycle_path 4 -setup -from $scan_core_in
    set_multicycle_path 3 -hold -from $scan_core_in
    set_multicycle_path 4 -setup -to $scan_core_out
    set_multicycle_path 3 -hold -to $scan_core_out
}
if {$mode eq "flow"} {
    # The flow keeps scan_en and scan_mode free so that shift paths get hold repair. Both are
    # static at the functional clock. Their 2.5 ns budget and the scan_en tree of about 0.5 ns
    # need four core cycles at 1.0 ns, where three left only 0.5 ns for the tree.
    set_multicycle_path 4 -setup -from $scan_controls
    set_multicycle_path 3 -hold -from $scan_controls
}

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only their two-flop synchronizers, except
# in shift mode, where scan_mode takes them from the pins. The input delay of 0 only makes
# the pins startpoints, so that the bound of one core cycle applies; the hold check is
# dropped, since it has no edge to hold to.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $func_period
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Every path between reg_clk and clk ends in a two-flop synchronizer or in data that a
# synchronized enable qualifies. Bound each direction to one core cycle, so that a word
# arrives no later than its qualifier, and drop the hold check between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $func_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $func_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
