# SETTINGS OF RELEASE 1.7
# Release 1.7 keeps every setting of the compact 1 GHz grade and adds those below.
source [file join [file dirname [info script]] compact_1ghz.tcl]

# SCAN ORDER
# Flops are ordered by the clock gate that drives them and then by location, so that few scan
# links join two gate branches. On 1.6, 81% of the links that crossed branches took hold buffers
# at FF, against 1.3% of those within one branch.
set layout(scan_order) gate

# CLOCK TREE
# With the chains ordered by gate branch, 248 of the 323 hold buffers of the first 1.7 layout sat
# on rec_data to slot_data, because the reader's registers stood about 12 ps ahead of the parse
# registers at FF. Buffers in front of the reader's gate clock its 209 registers later, which
# leaves the registers' mean in place. At 11 ps after the parse registers, 13 such buffers were
# left. At 30 ps the reader's own inputs took about 45, so the aim is 10 ps.
set layout(branch_delay) {
    u_core.u_reader.u_gate.u_icg u_core.u_parse.u_gate.u_icg 10.0 BUFx2_ASAP7_75t_R 3
}

# POWER RECOVERY
# After routing, cells off the critical paths are sized down on the extracted wires while setup
# keeps the repair margin of 60 ps at SS. Sizing alone, without buffering, is asked for, because
# with buffers and threshold swaps as well the repair passed the margin by 1 to 2 ps and took
# every change back.
set layout(power_recovery) 100
set layout(power_recovery_options) {-sequence size -skip_buffering}
