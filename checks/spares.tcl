# Spare cells and revision code

set level $::env(LEVEL)
set failures 0

proc fail {message} {
    puts "spares: FAIL $message"
    incr ::failures
}

proc ok {message} {
    puts "spares: ok $message"
}

# Placement of a cell in the words of the DEF, whose reader takes FIXED as FIRM
proc placement {inst} {
    set status [$inst getPlacementStatus]
    return [expr {$status eq "FIRM" ? "FIXED" : $status}]
}

# Islands and register reach of each level
#
# The reach is the specification's bound on the distance from any register
# to the middle of its nearest island, which bounds the wire of a fix. The
# lane's is 172 um, not the 169.7 um of its grid, because the islands snap
# to rows up to 1.89 um above their grid points.
switch $level {
    lane {
        set islands {}
        foreach row {0 1 2 3} {
            foreach column {0 1 2 3} {
                lappend islands r${row}c${column}
            }
        }
        set reach 172.0
        set revision_bits 0
    }
    jammer {
        set islands {}
        foreach {strip count} {s 10 x 8 n 8} {
            for {set column 0} {$column < $count} {incr column} {
                lappend islands $strip$column
            }
        }
        set reach 300.0
        set revision_bits 8
    }
    default {
        puts "spares: FAIL no level $level"
        exit 1
    }
}

# Cells of one island
set island_masters {
    sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21o_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_buf_4 1 sg13g2_inv_1 2 sg13g2_tielo 5 sg13g2_tiehi 1
}
set tie_loads 8

# Read the kit and the routed level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    puts "spares: FAIL cannot read [expr {[info exists ::env(DEF)] ? $::env(DEF) : {a DEF, none given}}]"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: $level from $::env(DEF)"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Name of an instance without the escapes of the DEF
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Loads of a net other than one pin, as names
proc loads_of {net except} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $except} {
            lappend loads "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
    }
    return $loads
}

# Spares that a metal fix took into use, as its own stage listed them
set used_spares {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    if {![file readable $::env(USED)]} {
        puts "spares: FAIL cannot read the list of spares in use $::env(USED)"
        exit 1
    }
    set handle [open $::env(USED)]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            dict set used_spares [string trim $line] 1
        }
    }
    close $handle
    puts "spares: [dict size $used_spares] spares in use by a fix, from $::env(USED)"
}
set revision_metal [expr {[info exists ::env(REVISION_METAL)] ? $::env(REVISION_METAL) : 0}]

# Find the spare cells by name
set found {}
set revision_highs {}
set strays {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z0-9]+)_(\d\d)_(\w+)$} $name -> island index cell]} {
        lappend strays $name
        continue
    }
    if {"sg13g2_$cell" ne [[$inst getMaster] getName]} {
        fail "$name is a [[$inst getMaster] getName]"
    }
    if {$island eq "rev"} {
        dict set revision_highs [scan $index %d] $inst
    } else {
        dict lappend found $island $inst
    }
}
if {[llength $strays]} {
    fail "[llength $strays] spare cells outside the naming of the islands: [join [lrange $strays 0 4] {, }]"
}

# Count the spare cells by master and area
set by_master {}
set total_area 0.0
set total_cells 0
foreach inst [concat {*}[dict values $found] [dict values $revision_highs]] {
    set master [[$inst getMaster] getName]
    dict update by_master $master entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
        set entry [list [incr count] [expr {$area + [cell_area $inst]}]]
    }
    set total_area [expr {$total_area + [cell_area $inst]}]
    incr total_cells
}
foreach master [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $master] count area
    puts [format "spares: %-18s %4d cells %9.1f um2" $master $count $area]
}
puts [format "spares: %d islands and %d revision ties, %d cells, %.1f um2" \
    [dict size $found] [dict size $revision_highs] $total_cells $total_area]

# Check the islands present
set missing [lmap island $islands {expr {[dict exists $found $island] ? [continue] : $island}}]
set unexpected [lmap island [dict keys $found] {expr {$island in $islands ? [continue] : $island}}]
if {[llength $missing]} {
    fail "[llength $missing] of [llength $islands] islands missing: [join $missing {, }]"
}
if {[llength $unexpected]} {
    fail "islands that the $level does not hold: [join $unexpected {, }]"
}
if {![llength $missing] && ![llength $unexpected]} {
    ok "all [llength $islands] islands of the $level present"
}

# Check each island's cells, ties, open outputs and placement
set middles {}
set flops 0
foreach island [lsort -dictionary [dict keys $found]] {
    set cells [dict get $found $island]
    set faults $failures

    # Compare the cells with the island's list
    set masters {}
    foreach inst $cells {
        dict incr masters [[$inst getMaster] getName]
    }
    set short {}
    foreach {master count} $island_masters {
        set have [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
        if {$have != $count} {
            lappend short "$have $master of $count"
        }
    }
    foreach master [dict keys $masters] {
        if {![dict exists $island_masters $master]} {
            lappend short "[dict get $masters $master] $master of 0"
        }
    }
    if {[llength $short]} {
        fail "island $island has [llength $cells] cells: [join $short {, }]"
    }

    # Take the middle of the island's cells
    set first [[lindex $cells 0] getBBox]
    lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set middles $island [list [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]

    # Find the island's tie nets and check what they drive
    set tie_nets {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
            continue
        }
        set output [$inst findITerm L_LO]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict set tie_nets $net [plain_name $inst]
        set outside {}
        set count 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            incr count
            if {[$iterm getInst] ni $cells || ![$iterm isInputSignal]} {
                lappend outside "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend outside "port [[lindex [$net getBTerms] 0] getName]"
        }
        if {[llength $outside]} {
            fail "[plain_name $inst] of island $island drives [join [lrange $outside 0 3] {, }] outside its island"
        }
        if {$count > $tie_loads} {
            fail "[plain_name $inst] of island $island ties $count inputs, more than $tie_loads"
        }
    }

    # Check every input on a tie of its own island and every other output open
    #
    # A spare that a fix took into use must drive a load and have no input
    # floating instead.
    set tied 0
    set in_use 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set name [plain_name $inst]
        if {[placement $inst] ne "FIXED"} {
            fail "$name is [placement $inst], not FIXED"
        }
        if {[dict exists $used_spares $name]} {
            dict set used_spares $name found
            incr in_use
            set loads {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net eq "NULL"} {
                    fail "$name/[[$iterm getMTerm] getName] floats"
                } elseif {[$iterm isInputSignal]} {
                    # An input left on a tie must stay on a tie of its own island
                    foreach driver [$net getITerms] {
                        set tie [$driver getInst]
                        if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[$tie getMaster] getName]]
                            && ![string match "spare_${island}_*" [plain_name $tie]]} {
                            fail "$name/[[$iterm getMTerm] getName] is on [plain_name $tie], a tie outside island $island"
                        }
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend loads {*}[loads_of $net $iterm]
                }
            }
            if {![llength $loads]} {
                fail "$name is listed as in use but drives nothing"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "$name/$pin floats"
                } elseif {![dict exists $tie_nets $net]} {
                    fail "$name/$pin is on [string map {\\ ""} [$net getName]], no tie of island $island"
                } else {
                    incr tied
                }
            } elseif {[$iterm isOutputSignal] && $master ne "sg13g2_tielo" && $net ne "NULL"} {
                set loads [loads_of $net $iterm]
                if {[llength $loads]} {
                    fail "$name/$pin drives [join [lrange $loads 0 3] {, }]"
                }
            }
        }

        # Keep the spare flops off the scan chains
        if {$master eq "sg13g2_sdfrbpq_1"} {
            incr flops
            foreach pin {SCD SCE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || ![dict exists $tie_nets $net]} {
                    fail "$name/$pin is not tied, so a scan chain can reach the spare flop"
                }
            }
        }
    }
    if {$failures == $faults} {
        ok [format "island %s: %d cells, %d in use by a fix, %d inputs tied, other outputs open, fixed, middle %.2f, %.2f um" \
            $island [llength $cells] $in_use $tied {*}[dict get $middles $island]]
    }
}
if {$flops} {
    ok "$flops spare flops with SCD and SCE tied and Q open, so no scan chain passes through them"
}

# Registers reached forward from a net through logic, up to 12 cells deep
proc registers_reached {net depth} {
    set reached {}
    if {$depth > 12} {
        return [list "more than 12 cells deep"]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::registers $inst]} {
            lappend reached "[plain_name $inst]/[[$iterm getMTerm] getName]"
        } elseif {[[$inst getMaster] isBlock]} {
            lappend reached "block [plain_name $inst]"
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reached {*}[registers_reached [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend reached "port [$bterm getName]"
    }
    return [lsort -unique $reached]
}

# Find the registers, the sequential cells of the kit's timing view
set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [get_property [get_property $cell liberty_cell] name] 1
}
set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $register_masters [[$inst getMaster] getName]] && ![string match spare_* [plain_name $inst]]} {
        dict set registers $inst 1
    }
}
puts "spares: [dict size $registers] registers of masters [join [lsort [dict keys $register_masters]] {, }], spares left out"

# Check the revision code's ties at the top
if {$revision_bits} {
    set lows {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_irq_ctrl\.u_revision\.g_bit\[(\d+)\]\.u_low$} [plain_name $inst] -> bit]} {
            dict set lows $bit $inst
        }
    }
    set expected_bits {}
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
        lappend expected_bits $bit
    }
    foreach {kind ties} [list "revision low ties" $lows "spare high ties beside them" $revision_highs] {
        set bits [lsort -integer [dict keys $ties]]
        if {$bits ne $expected_bits} {
            fail "$kind for bits [expr {[llength $bits] ? [join $bits {, }] : {none}}], not 0 to [expr {$revision_bits - 1}]"
        }
    }
    dict for {bit low} $lows {
        set name [plain_name $low]
        set faults $failures
        if {[[$low getMaster] getName] ne "sg13g2_tielo"} {
            fail "$name is a [[$low getMaster] getName], not a low tie"
            continue
        }
        if {[placement $low] ne "FIXED"} {
            fail "$name is [placement $low], not FIXED"
        }

        # Follow the bit into the read register, from the high tie where METAL sets it
        set output [$low findITerm L_LO]
        if {($revision_metal >> $bit) & 1} {
            if {[$output getNet] ne "NULL" && [llength [loads_of [$output getNet] $output]]} {
                fail "$name still drives bit $bit, which METAL sets"
            }
            if {![dict exists $revision_highs $bit]} {
                continue
            }
            set output [[dict get $revision_highs $bit] findITerm L_HI]
        }
        set net [$output getNet]
        if {$net eq "NULL" || ![llength [loads_of $net $output]]} {
            fail "[plain_name [$output getInst]] drives nothing"
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] && $iterm ne $output ? [plain_name [$iterm getInst]] : [continue]}}]
        if {[llength $drivers] || [llength [$net getBTerms]]} {
            fail "the net of $name is shared with [join [concat $drivers [lmap bterm [$net getBTerms] {$bterm getName}]] {, }]"
        }
        set reached [registers_reached $net 0]
        set read_register "u_irq_ctrl.control_rdata\\\[$bit\\\]*"
        set elsewhere [lmap end $reached {expr {[string match $read_register $end] ? [continue] : $end}}]
        if {![llength $reached] || [llength $elsewhere]} {
            fail "$name reaches [join [lrange [expr {[llength $reached] ? $reached : {no register}}] 0 3] {, }], not u_irq_ctrl.control_rdata\[$bit\] alone"
        }

        # Find the spare high tie beside it
        if {![dict exists $revision_highs $bit]} {
            continue
        }
        set high [dict get $revision_highs $bit]
        set low_box [$low getBBox]
        set high_box [$high getBBox]
        if {[$high_box yMin] != [$low_box yMin] || [$high_box yMax] != [$low_box yMax] ||
            ([$high_box xMin] != [$low_box xMax] && [$high_box xMax] != [$low_box xMin])} {
            fail [format "%s at %.2f, %.2f um does not abut %s at %.2f, %.2f um" [plain_name $high] \
                [um [$high_box xMin]] [um [$high_box yMin]] $name [um [$low_box xMin]] [um [$low_box yMin]]]
        }
        set high_output [$high findITerm L_HI]
        if {!(($revision_metal >> $bit) & 1) && [$high_output getNet] ne "NULL"
            && [llength [loads_of [$high_output getNet] $high_output]]} {
            fail "[plain_name $high] drives [join [lrange [loads_of [$high_output getNet] $high_output] 0 3] {, }]"
        }
        if {[placement $high] ne "FIXED"} {
            fail "[plain_name $high] is [placement $high], not FIXED"
        }
        if {$failures == $faults} {
            set driver [plain_name [$output getInst]]
            set other [expr {$driver eq $name ? [plain_name $high] : $name}]
            ok [format "revision bit %d: %s into %s, beside %s with its output open, at %.2f, %.2f um" $bit $driver \
                [join $reached {, }] $other [um [$low_box xMin]] [um [$low_box yMin]]]
        }
    }
} elseif {[dict size $revision_highs]} {
    fail "the $level holds [dict size $revision_highs] revision ties"
}

# Check that every spare listed as in use exists
dict for {name state} $used_spares {
    if {$state ne "found"} {
        if {[string match spare_rev_* $name] && $revision_bits} {
            continue
        }
        fail "$name is listed as in use but is no spare of an island"
    }
}

# Measure each register's distance to the nearest island's middle
if {![dict size $registers]} {
    fail "no registers found"
} elseif {[dict size $middles]} {
    set worst -1.0
    set beyond 0
    foreach inst [dict keys $registers] {
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set nearest inf
        dict for {island middle} $middles {
            set distance [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_island $island
            }
        }
        if {$nearest > $reach} {
            if {$beyond < 5} {
                puts [format "spares: %s at %.2f, %.2f um is %.1f um from island %s" [plain_name $inst] $x $y $nearest $nearest_island]
            }
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_line [format "%s at %.2f, %.2f um, %.1f um from the middle of island %s" \
                [plain_name $inst] $x $y $nearest $nearest_island]
        }
    }
    puts "spares: worst register $worst_line (limit [format %.0f $reach] um)"
    if {$beyond} {
        fail "$beyond of [dict size $registers] registers lie farther than [format %.0f $reach] um from every island's middle"
    } else {
        ok "every one of [dict size $registers] registers lies within [format %.0f $reach] um of an island's middle"
    }
}

if {$failures} {
    puts "spares: $level FAIL, $failures faults"
    exit 1
}
puts "spares: $level PASS, [dict size $found] islands, $total_cells spare cells, [format %.1f $total_area] um2"
