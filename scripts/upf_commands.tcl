package require json::write

# Every UPF command of the file is recorded as it is called, after Tcl has expanded its
# arguments, and printed as one JSON array a line. A command that the list does not hold
# stops the run, so that nothing in the file goes unread.
set known {
    upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
    create_power_domain set_port_attributes set_level_shifter set_isolation add_power_state
}
foreach command $known {
    proc $command args [format {
        set words [list [json::write string %s]]
        foreach word $args {
            lappend words [json::write string $word]
        }
        puts [json::write array {*}$words]
    } $command]
}

proc unknown args {
    error "not a UPF command of this project: [lindex $args 0]"
}

json::write indented 0
source [lindex $argv 0]
