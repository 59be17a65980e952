# Floorplan and scan check

set failures {}
set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/common/pin_order.tcl
source flow/common/scan.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $level from $::env(DEF)"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc fail {message} {
    puts "check: FAIL $message"
    lappend ::failures $message
}

proc pass {message} {
    puts "check: ok $message"
}

# Position of a port on the die
proc port_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

# Signal ports that are not in a list
proc signal_ports_except {names} {
    set others {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
            lappend others [$bterm getName]
        }
    }
    return $others
}

# Check the ports of one edge, and their order from west to east
proc check_edge {edge ports ordered} {
    set die [$::block getDieArea]
    set keyed {}
    set misplaced 0
    foreach port $ports {
        set box [port_box $port]
        if {$box eq ""} {
            fail "port $port is not placed"
            incr misplaced
            continue
        }
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$on_edge} {
            if {$misplaced < 5} {
                puts "check: $port is not on the $edge edge"
            }
            incr misplaced
        }
        lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
    }
    if {$misplaced} {
        fail "$misplaced ports off the $edge edge"
    } else {
        pass "[llength $ports] ports on the $edge edge"
    }
    if {$ordered} {
        set found [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
        if {$found ne $ports} {
            fail "the $edge ports are not in the PHY quad order"
        } else {
            pass "the $edge ports follow the PHY quad order"
        }
    }
}

# Cells that overlap a rectangle
proc cells_in {x_min y_min x_max y_max} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            incr count
        }
    }
    return $count
}

# Output of a cell with one signal input and one output (buffer, inverter, delay)
proc single_output {master} {
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
        return [lindex $outputs 0]
    }
    return ""
}

# Follow a net through buffers, inverters and delay cells to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
            lappend loads [list block "[$inst getName]/$pin"]
        } else {
            set output [single_output [$inst getMaster]]
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [[$inst findITerm $output] getNet]]
            }
        }
    }
    return $loads
}

# Walk one chain from its scan input, and return its flops and where it ends
proc trace_chain {scan_in} {
    set flops {}
    set net [[$::block findBTerm $scan_in] getNet]
    for {set guard 0} {$guard < 100000} {incr guard} {
        if {$net eq "NULL"} {
            return [list $flops "open"]
        }
        set loads [scan_loads $net]
        set next_flop ""
        set port ""
        foreach load $loads {
            lassign $load kind target
            if {$kind eq "flop" && ($flops eq {} || $target ne [lindex $flops end])} {
                set next_flop $target
            } elseif {$kind ne "flop" && [string match "scan_*" [lindex [split $target /] end]]} {
                set port $target
            }
        }
        if {$next_flop eq "" && $port ne ""} {
            return [list $flops $port]
        }
        if {$next_flop eq ""} {
            return [list $flops "open"]
        }
        lappend flops $next_flop
        set net [[$next_flop findITerm Q] getNet]
    }
    return [list $flops "loop"]
}

# Check each chain's ends, clock and last flop, and that every scan flop is on a chain
proc check_scan_chains {chains} {
    set chained 0
    foreach {scan_in scan_out clock} $chains {
        lassign [trace_chain $scan_in] flops end
        if {$end ne $scan_out} {
            fail "chain from $scan_in ends at $end after [llength $flops] flops, not at $scan_out"
            continue
        }
        set clocks [lsort -unique [lmap flop $flops {clock_source $flop}]]
        if {$clocks ne [list $clock]} {
            fail "chain from $scan_in runs on clocks $clocks"
            continue
        }
        if {[string match "*stage1*" [[lindex $flops end] getName]]} {
            fail "chain from $scan_in ends on a synchronizer's first stage"
            continue
        }
        pass "chain $scan_in -> $scan_out, [llength $flops] flops on $clock"
        incr chained [llength $flops]
    }
    # Leave out the spare flops of release 2.1. They are tied off and kept off
    # every chain on purpose, and the spare cell check judges them.
    set total 0
    set spares 0
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            incr total
        }
    }
    if {$chained != $total} {
        fail "[expr {$total - $chained}] of $total scan flops are on no chain"
    } else {
        pass "every one of $total scan flops is on a chain, $spares spare flops left out"
    }
}

# Check the signal layers that the flow sets, and the layers of the pins
#
# FLOORPLAN_SCRIPT may list a floorplan script with the scripts that it
# sources, since a derivative's floorplan can take its layers from the one
# that it builds on.
proc check_layers {top_signal supply} {
    set paths [expr {[info exists ::env(FLOORPLAN_SCRIPT)] ? $::env(FLOORPLAN_SCRIPT) : "flow/$::level/floorplan.tcl"}]
    set settings {}
    foreach path $paths {
        set script [open $path]
        set text [read $script]
        close $script
        foreach {- bottom top} [regexp -all -inline -line {^set_routing_layers -signal (\S+)-(\S+)$} $text] {
            lappend settings [list $bottom $top]
        }
    }
    lassign [lindex $settings 0] bottom top
    if {![llength $settings]} {
        fail "[join $paths {, }] set no signal layers"
    } elseif {[llength [lsort -unique $settings]] > 1} {
        fail "[join $paths {, }] set signal layers [join [lsort -unique $settings] {, }]"
    } elseif {$top ne $top_signal || $bottom ni {Metal1 Metal2}} {
        fail "signals route on $bottom-$top, not up to $top_signal"
    } else {
        pass "signals route on $bottom-$top"
    }
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_signal] getRoutingLevel]
    set high 0
    set supply_layers {}
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    lappend supply_layers [$layer getName]
                } elseif {[$layer getRoutingLevel] > $limit} {
                    incr high
                }
            }
        }
    }
    if {$high} {
        fail "$high signal pins above $top_signal"
    }
    set supply_layers [lsort -unique $supply_layers]
    set highest [lindex [lsort -integer -index 0 [lmap name $supply_layers {
        list [[$tech findLayer $name] getRoutingLevel] $name
    }]] end 1]
    if {$highest ne $supply} {
        fail "supply pins reach $highest, not $supply"
    } else {
        pass "supply pins on $supply"
    }
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
# Count spare cells apart, since they add cells but almost no wire
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check: %.2f x %.2f um, cells %.0f um2 over rows of %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $core_area $utilization]
if {$spare_area > 0} {
    puts [format "check: spare cells %.0f um2 besides, %.2f%% of the rows" $spare_area [expr {100.0 * $spare_area / $core_area}]]
}

if {$level eq "lane"} {

    # Check the frozen outline, and the placed utilization as a loose bound.
    # The utilization of the frozen netlist is held by check-utilization.
    if {abs($die_width - 830.40) > 0.005 || abs($die_height - 1073.52) > 0.005} {
        fail [format "lane is %.2f x %.2f um, not the frozen 830.40 x 1073.52 um" $die_width $die_height]
    } else {
        pass [format "lane is the frozen %.2f x %.2f um" $die_width $die_height]
    }
    if {$utilization < 56.0 || $utilization > 64.0} {
        fail [format "placed utilization %.1f%% is not within 56%% to 64%%" $utilization]
    } else {
        pass [format "placed utilization %.1f%% is within 56%% to 64%%" $utilization]
    }

    # Check the PHY and tap pins south in the quad order and the rest north
    set south [phy_quad_order]
    check_edge south $south 1
    set north [signal_ports_except $south]
    check_edge north $north 0

    # Check the scan chains
    check_scan_chains {scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1] core_clk}

    check_layers Metal4 Metal5

} else {

    # Check the frozen 3:2 outline
    if {abs($die_width - 3461.28) > 0.005 || abs($die_height - 2305.80) > 0.005} {
        fail [format "jammer is %.2f x %.2f um, not the frozen 3461.28 x 2305.80 um" $die_width $die_height]
    } else {
        pass [format "jammer is the frozen %.2f x %.2f um" $die_width $die_height]
    }
    set ratio [expr {$die_width / $die_height}]
    if {abs($ratio - 1.5) > 0.015} {
        fail [format "outline ratio %.3f is not 3:2" $ratio]
    } else {
        pass [format "outline %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
    }

    # Check the lanes in one row, lane 0 west and unturned, with empty channels of at most 20 um
    set lanes {}
    set banks {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq "lane"} {
            regexp {lane\D*(\d+)} [$inst getName] -> index
            lappend lanes [list $index $inst]
        } elseif {[[$inst getMaster] isBlock]} {
            regexp {bank\D*(\d+)} [$inst getName] -> index
            lappend banks [list $index $inst]
        }
    }
    set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
    set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
    if {[llength $lanes] != 4 || [llength $banks] != 8} {
        fail "found [llength $lanes] lanes and [llength $banks] banks"
    }
    set lane_y [[lindex $lanes 0] getLocation]
    set previous ""
    foreach lane $lanes {
        set box [$lane getBBox]
        if {[$lane getOrient] ne "R0"} {
            fail "[$lane getName] is turned [$lane getOrient]"
        }
        if {[$box yMin] != [[[lindex $lanes 0] getBBox] yMin]} {
            fail "[$lane getName] is out of the row"
        }
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [$previous xMax]}]]
            set occupants [cells_in [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
            if {$channel <= 0.0 || $channel > 20.0} {
                fail [format "channel west of %s is %.2f um" [$lane getName] $channel]
            } elseif {$occupants} {
                fail "channel west of [$lane getName] holds $occupants cells"
            } else {
                pass [format "channel west of %s is %.2f um and empty" [$lane getName] $channel]
            }
        }
        set previous $box
    }

    # Check the port strip below the lanes
    set strip [um [[[lindex $lanes 0] getBBox] yMin]]
    set strip_cells [cells_in [$die xMin] [$die yMin] [$die xMax] [[[lindex $lanes 0] getBBox] yMin]]
    if {$strip < 20.0 || $strip > 40.0} {
        fail [format "port strip is %.2f um high" $strip]
    } else {
        pass [format "port strip %.2f um high with %d cells" $strip $strip_cells]
    }

    # Check that bank b stands above lane b mod 4, the lower row mirrored to face north
    foreach bank $banks {
        regexp {bank\D*(\d+)} [$bank getName] -> number
        set lane_box [[lindex $lanes [expr {$number % 4}]] getBBox]
        set box [$bank getBBox]
        set expected [expr {$number < 4 ? "MX" : "R0"}]
        if {[$bank getOrient] ne $expected} {
            fail "[$bank getName] is [$bank getOrient], not $expected"
        } elseif {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax] || [$box yMin] <= [$lane_box yMax]} {
            fail "[$bank getName] is not above lane [expr {$number % 4}]"
        } else {
            pass "[$bank getName] $expected above lane [expr {$number % 4}]"
        }
    }
    set lower_top [[[lindex $banks 0] getBBox] yMax]
    set upper_bottom [[[lindex $banks 4] getBBox] yMin]
    if {$upper_bottom <= $lower_top} {
        fail "the upper bank row does not stand above the lower one"
    }

    # Check that no cell lies within one row of a lane or bank
    set crowded 0
    set keep_out [expr {round(3.78 * $dbu)}]
    foreach macro [concat $lanes $banks] {
        set box [$macro getBBox]
        incr crowded [cells_in [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
    if {$crowded} {
        fail "$crowded cells within 3.78 um of a lane or bank"
    } else {
        pass "no cell within 3.78 um of a lane or bank"
    }

    # Check the south ports in the quad order under their lane pins, and the rest north
    set south {}
    set lane_pins [phy_quad_order]
    set offset 0
    for {set index 0} {$index < 4} {incr index} {
        set ports [phy_quad_order $index]
        lappend south {*}$ports
        foreach port $ports pin $lane_pins {
            set box [port_box $port]
            set lane_pin [[[lindex $lanes $index] findITerm $pin] getBBox]
            if {$box ne "" && abs(([$box xMin] + [$box xMax]) - ([$lane_pin xMin] + [$lane_pin xMax])) > $dbu} {
                incr offset
            }
        }
    }
    check_edge south $south 1
    if {$offset} {
        fail "$offset south ports stand apart from their lane pins"
    } else {
        pass "every south port stands under its lane pin"
    }
    set north [signal_ports_except $south]
    check_edge north $north 0

    # Check the top's own chains and the lanes' chains through it
    check_scan_chains {scan_in[8] scan_out[8] core_clk scan_in[9] scan_out[9] core_clk scan_in[10] scan_out[10] apb_clk}
    for {set index 0} {$index < 8} {incr index} {
        set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
        set lane [lindex $lanes [expr {$index / 2}]]
        if {[lsearch -exact $loads [list block "[$lane getName]/scan_in\[[expr {$index % 2}]\]"]] < 0} {
            fail "scan_in\[$index\] does not reach [$lane getName]"
        }
    }

    check_layers Metal5 TopMetal2
}

# Check every pin of a released layout in its place, with its layer and shape
#
# RELEASED_DEF names the released level. Each of its signal pins must stand
# in this layout on the same layer with the same box, and every other signal
# pin here is listed as new.
proc released_pins {def} {
    set in [open $def r]
    set pins {}
    set inside 0
    set name ""
    while {[gets $in line] >= 0} {
        if {[regexp {^PINS\s} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^END PINS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$} $line -> name rest]} {
            set use [expr {[regexp {USE (POWER|GROUND)} $rest] ? "supply" : "signal"}]
            set shape ""
        } elseif {$inside && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        } elseif {$inside && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
            if {$use eq "signal" && $name ni {VDD VSS}} {
                lassign $shape layer x1 y1 x2 y2
                if {$orient ni {N S}} {
                    error "pin $name in $def has orientation $orient"
                }
                if {$orient eq "S"} {
                    lassign [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] x1 y1 x2 y2
                }
                dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    close $in
    if {[dict size $pins] == 0} {
        error "no signal pins found in $def"
    }
    return $pins
}

if {[info exists ::env(RELEASED_DEF)]} {
    set released [released_pins $::env(RELEASED_DEF)]
    set moved 0
    dict for {name expected} $released {
        set bterm [$block findBTerm $name]
        set found ""
        if {$bterm ne "NULL"} {
            set box [port_box $name]
            if {$box ne ""} {
                set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$found ne $expected} {
            if {$moved < 5} {
                puts "check: $name is $found, released $expected"
            }
            incr moved
        }
    }
    if {$moved} {
        fail "$moved of [dict size $released] released pins differ from $::env(RELEASED_DEF)"
    } else {
        pass "all [dict size $released] released pins keep their layer, shape and place"
    }
    set new_pins [lmap name [signal_ports_except [dict keys $released]] {set name}]
    pass "[llength $new_pins] new pins: [join $new_pins {, }]"
}

if {[llength $failures]} {
    puts "check: $level FAILED, [llength $failures] faults"
    exit 1
}
puts "check: $level passed"
