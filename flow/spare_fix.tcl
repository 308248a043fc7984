set out $::env(FIX_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# BASE
read_db $::env(FIX_START)
set block [ord::get_db_block]

# EDITS
# Only pins change nets. Every cell keeps its place and master.
set cells_before [llength [$block getInsts]]
source $::env(FIX_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "the edits changed the cell count"
}

# The changed nets lose their wiring, and the router gives it back in a session of its own.
set wired 0
foreach name $::fix_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
}
puts "FIX [llength $::fix_spares] spares used, [llength $::fix_nets] nets changed, $wired of them had wiring"

# Every used spare must drive a net with a load, and take no tie.
foreach name $::fix_spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "$name/[[$iterm getMTerm] getName] is open"
        }
        if {[$iterm isInputSignal] && [regexp {spare_g\d+_(low|high)$} [$net getName]]} {
            error "$name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

write_def $out/patched.def
set stream [open $out/changed_nets.txt w]
foreach name $::fix_nets {
    puts $stream [[$block findNet $name] getName]
}
close $stream
