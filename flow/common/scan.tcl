# Scan swap and stitching

# Kit flip-flops and their scan versions, which keep every pin name and add SCD and SCE
proc scan_master_name {name} {
    if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q drive]} {
        return "sg13g2_sdfrbp${q}_${drive}"
    }
    return ""
}

# Area of the design with every flip-flop already swapped
proc scan_swapped_area {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set scan_name [scan_master_name [$master getName]]
        if {$scan_name ne ""} {
            set master [$db findMaster $scan_name]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Net on a port, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Net on an output pin, made if nothing used the pin
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Rebuild an instance on another master with the same name, place, fence and nets.
# The kit's scan flops have more pins than the plain ones, which swapMaster refuses.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return $inst
}

# Swap every plain flip-flop for its scan version
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net scan_en]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        if {[scan_master_name [[$inst getMaster] getName]] ne ""} {
            lappend plain $inst
        }
    }
    foreach inst $plain {
        set scan_name [scan_master_name [[$inst getMaster] getName]]
        set inst [replace_master $inst [$db findMaster $scan_name]]
        [$inst findITerm SCE] connect $enable_net

        # Hold each flop's own value in shift until the chains are stitched
        [$inst findITerm SCD] connect [pin_net $inst Q]
        incr swapped
    }
    puts "scan swap: $swapped flip-flops now scan flip-flops"
    return $swapped
}

# Clock port that reaches a register, through buffers, inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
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
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Scan flip-flops of one clock, in a snake through bands of rows
proc scan_flops_by_location {clock band_um} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[clock_source $inst] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Stitch one chain from a scan input to a scan output
proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    if {[llength $flops] == 0} {
        error "no scan flip-flops for $scan_in"
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $flops end]
    if {[string match "*stage1*" [$last getName]] && [llength $flops] > 1} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [port_net $scan_in]
    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [pin_net $flop Q]
    }

    # Move the scan output off the constant that the RTL left on it
    set bterm [$block findBTerm $scan_out]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old_net
    }
    $bterm connect $previous
    puts "scan stitch: $scan_in -> $scan_out, [llength $flops] flip-flops"
}

# Remove a net that drives nothing, with the buffers and ties behind it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        if {![regexp {_(buf|tie)} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}

# Stop on a scan flop that still holds its own value
proc check_chains {} {
    set unchained 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd ne "NULL" && [$scd getNet] eq [[$inst findITerm Q] getNet]} {
            puts "scan stitch: [$inst getName] is on no chain"
            incr unchained
        }
    }
    if {$unchained > 0} {
        error "$unchained scan flip-flops are on no chain"
    }
}

# Cut a list into a number of nearly equal runs
proc split_evenly {items parts} {
    set runs {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend runs [lrange $items $first $last]
    }
    return $runs
}
