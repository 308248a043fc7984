set out build/floorplan
read_db $out/bop_engine.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    odb::dbBTerm_create $scan_enable scan_en
}

# CLOCK OF A FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to the port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# SWAP
# Each functional flop becomes its scan twin with SE on scan_en. SI takes the flop's own D net
# until the chains are stitched after placement, so the swap leaves the function as it was.
# SDFH has only QN: a flop with Q gets an inverter behind it and keeps the value that it holds.
set swapped 0
set inverted 0
set synchronizers 0
set plan [open $out/scan_plan.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])(QN?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge output drive vt]} {
        if {[regexp {^(DFF|DH|DL)} $master]} {
            error "no scan twin for $name ($master)"
        }
        continue
    }
    if {[regexp {[./]stage[12](\\?\[[0-9]+\\?\])?\$} $name]} {
        incr synchronizers
        continue
    }

    set clock [net_of $inst CLK]
    set data [net_of $inst D]
    set result [net_of $inst $output]
    set group [$inst getGroup]
    set port [clock_port [$inst findITerm CLK]]
    set domain [expr {[regexp {^u_core[/.]} $name] ? "switched" : "always_on"}]
    switch -- "$domain $port" {
        "switched clk" { set chain "0-7" }
        "always_on reg_clk" { set chain 8 }
        "always_on clk" { set chain 9 }
        default { error "$name: $domain flop on clock '$port' fits no chain" }
    }

    $inst rename "${name}.unscanned"
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $scan_enable
    if {$output eq "QN"} {
        [$scan findITerm QN] connect $result
    } else {
        set inverse [odb::dbNet_create $block "${name}.qn"]
        [$scan findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$vt] "${name}.q"]
        if {$group ne "NULL"} {
            $group addInst $inverter
        }
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $result
        incr inverted
    }
    puts $plan "$name $domain $port $chain"
    incr swapped
}
close $plan
puts "SCAN $swapped flops swapped, $inverted with an inverter on QN, $synchronizers synchronizer flops left plain"

write_db $out/bop_engine_scan.odb
