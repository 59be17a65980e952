# ECO netlist edits

# Print setup and hold at each loaded corner
proc report_corners {when} {
    set figures {}
    foreach scene [sta::scenes] {
        lappend figures [format "setup %.3f hold %.3f ns at %s" \
            [corner_slack $scene max] [corner_slack $scene min] [$scene name]]
    }
    puts "[current_design] $when: [join $figures {, }]"
}

# Cell, master, pin, place and orientation behind every pin of a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# Every cell's master, place and orientation, and every signal net's pins
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

proc write_snapshot {path cells nets} {
    set output [open $path w]
    puts $output [list cells $cells]
    puts $output [list nets $nets]
    close $output
}

proc read_snapshot {path} {
    set input [open $path]
    set data [read $input]
    close $input
    return [list [dict get $data cells] [dict get $data nets]]
}

proc write_lines {path lines} {
    set output [open $path w]
    foreach line $lines {
        puts $output $line
    }
    close $output
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_filler {inst} {
    return [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]
}

# Make a cell of the patch, unplaced until its place is estimated
proc create_cell {name master_name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "the routed lane already has a cell $name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    return [odb::dbInst_create $block $master $name]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of the driver of a net, or of its port
proc net_anchor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

# Place of what a reference of the patch names, where it already exists
proc reference_anchor {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        routed {
            set net [$block findNet $name]
            return [expr {$net eq "NULL" ? "" : [net_anchor $net]}]
        }
        register {
            set inst [$block findInst $name]
            return [expr {$inst eq "NULL" ? "" : [inst_center $inst]}]
        }
        port {
            set box [[$block findBTerm $name] getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return ""
}

# Estimate the place of each new cell from the existing pins it will meet
#
# A new net ties its driver to its loads, so cells that meet only other new
# cells take the mean of their neighbours, over a few rounds.
proc estimate_locations {edits} {
    set block [ord::get_db_block]
    set anchors [dict create]
    set drivers [dict create]
    set loads [dict create]
    foreach edit $edits {
        switch -- [lindex $edit 0] {
            connect {
                lassign $edit - name pin reference
                if {[lindex $reference 0] eq "new"} {
                    set iterm [[$block findInst $name] findITerm $pin]
                    set role [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "drivers" : "loads"}]
                    dict lappend $role [lindex $reference 1] $name
                } else {
                    set anchor [reference_anchor $reference]
                    if {$anchor ne ""} {
                        dict lappend anchors $name $anchor
                    }
                }
            }
            rewire - rewire_port {
                set reference [lindex $edit end]
                if {[lindex $edit 0] eq "rewire"} {
                    set target [inst_center [$block findInst [lindex $edit 1]]]
                } else {
                    set target [inst_center [output_buffer [lindex $edit 1]]]
                }
                if {[lindex $reference 0] eq "new"} {
                    dict lappend loads [lindex $reference 1] "@$target"
                }
            }
        }
    }

    # Neighbours of each new cell over the new nets
    set neighbours [dict create]
    dict for {net names} $drivers {
        set others [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
        foreach name $names {
            foreach other $others {
                if {[string index $other 0] eq "@"} {
                    dict lappend anchors $name [string range $other 1 end]
                } else {
                    dict lappend neighbours $name $other
                    dict lappend neighbours $other $name
                }
            }
        }
    }

    set die [$block getDieArea]
    set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    set places [dict create]
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $::new_cells {
            set name [$inst getName]
            set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
            if {[dict exists $neighbours $name]} {
                foreach other [dict get $neighbours $name] {
                    if {[dict exists $places $other]} {
                        lappend points [dict get $places $other]
                    }
                }
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
    foreach inst $::new_cells {
        set name [$inst getName]
        set place [expr {[dict exists $places $name] ? [dict get $places $name] : $middle}]
        set master [$inst getMaster]
        $inst setOrient R0
        $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Net past a run of single buffers, such as a port's input buffer and its hold delay
proc follow_buffers {net} {
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set output [[[lindex $loads 0] getInst] getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Nearest net of a buffer tree that has room for one more load
#
# The kit's cells allow a fanout of 8. Where no net of the tree has room, the
# root is taken and the repair that follows buffers it.
proc nearest_with_room {root place} {
    set best ""
    set best_distance 0
    set nets [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set anchor [net_anchor $net]
        if {[load_count $net] < $::fanout_limit && $anchor ne ""} {
            set gap [distance $anchor $place]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {$best eq ""} {
        puts "lane eco: no net of the tree of [$root getName] has room, so the repair buffers it"
        return $root
    }
    return $best
}

# Tie net of a value near a place, with a new tie cell where none has room
proc tie_net {value place} {
    set block [ord::get_db_block]
    set master_name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [load_count $net] >= $::fanout_limit} {
            continue
        }
        set gap [distance [inst_center $inst] $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best ne ""} {
        return $best
    }
    set name "eco_tie_[incr ::tie_count]"
    set inst [create_cell $name $master_name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    return $net
}

# Net in the routed lane for a reference of the patch
proc reference_net {reference place} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        routed {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the routed lane"
            }
            return [nearest_with_room $net $place]
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no register $name in the routed lane"
            }
            return [nearest_with_room [[$inst findITerm $pin] getNet] $place]
        }
        port {
            set net [follow_buffers [[$block findBTerm $name] getNet]]
            return [nearest_with_room $net $place]
        }
        const {
            return [tie_net $name $place]
        }
    }
    error "reference $reference is not understood"
}

# Output buffer that drives a port
proc output_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    error "port $port has no output buffer to take a new cone"
}

# Clock tree leaf near a place, under a port or a clock gate
#
# The nearest leaf with fewer than 8 sinks and no buffer below it takes the
# register, within 60 um.
# Where none has room, a new leaf buffer of the nearest leaf's size is hung on
# the nearest net that drives leaf buffers and has room itself, so that the
# new leaf stands at the depth of the others and no net of the tree passes
# the fanout limit.
proc clock_leaf {reference place} {
    set block [ord::get_db_block]
    lassign $reference kind name
    if {$kind eq "port"} {
        set root [[$block findBTerm $name] getNet]
    } elseif {$kind eq "gate"} {
        set root [[[$block findInst $name] findITerm GCLK] getNet]
    } else {
        error "clock reference $reference is not understood"
    }
    set leaves {}
    set parents {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers [[$inst getFirstOutput] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        lappend nets {*}$buffers
        if {$sinks > 0 && ![llength $buffers]} {
            lappend leaves $net
        }
        foreach child $buffers {
            dict set parents $child $net
        }
    }
    set best ""
    set nearest ""
    foreach net $leaves {
        set gap [distance [net_anchor $net] $place]
        if {$nearest eq "" || $gap < $nearest_distance} {
            set nearest $net
            set nearest_distance $gap
        }
        if {[load_count $net] < $::fanout_limit && ($best eq "" || $gap < $best_distance)} {
            set best $net
            set best_distance $gap
        }
    }
    if {$nearest eq ""} {
        error "no clock tree leaf under $reference"
    }
    if {$best ne "" && $best_distance < 60 * $::dbu} {
        return $best
    }

    # Find the nearest net with room that drives leaf buffers
    set parent ""
    foreach net $leaves {
        if {![dict exists $parents $net]} {
            continue
        }
        set candidate [dict get $parents $net]
        if {[load_count $candidate] >= $::fanout_limit} {
            continue
        }
        set gap [distance [net_anchor $net] $place]
        if {$parent eq "" || $gap < $parent_distance} {
            set parent $candidate
            set parent_distance $gap
            set sibling $net
        }
    }
    if {$parent eq ""} {
        error "no clock tree net with room for a new leaf under $reference"
    }

    # Hang a new leaf buffer, as big as its sibling's, on that net
    foreach iterm [$sibling getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set name "eco_clkbuf_[incr ::clock_buffer_count]"
    set buffer [create_cell $name [[$driver getMaster] getName]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block eco_clknet_$::clock_buffer_count]
    [$buffer findITerm X] connect $net
    puts "lane eco: new clock leaf $name on [$parent getName]"
    return $net
}

# Scan pins that a register's output reaches through buffers alone
proc chain_successors {inst} {
    set found {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Put a new register in the chain right after the nearest scan flop
proc insert_in_chain {inst} {
    set place [inst_center $inst]
    set candidates {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other ne $inst && [$other findITerm SCD] ne "NULL" && [[$other findITerm Q] getNet] ne "NULL"} {
            lappend candidates [list [distance [inst_center $other] $place] $other]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        set successors [chain_successors $previous]
        if {[llength $successors] != 1} {
            continue
        }
        set next [lindex $successors 0]
        set link [$next getNet]
        $next disconnect
        $next connect [pin_net $inst Q]
        [$inst findITerm SCD] connect $link
        puts "lane eco: [$inst getName] enters the chain after [$previous getName]"
        return
    }
    error "no chain position for [$inst getName]"
}

# Close the chain over a register that is removed
#
# The next flop takes the removed one's scan input. A chain that ended on it
# now ends on its predecessor, through the same port buffer.
proc remove_from_chain {inst} {
    set link [[$inst findITerm SCD] getNet]
    set successors [chain_successors $inst]
    foreach next $successors {
        $next disconnect
        $next connect $link
    }
    if {[llength $successors] == 0} {
        set net [[$inst findITerm Q] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set end [follow_buffers [[[$iterm getInst] getFirstOutput] getNet]]
                if {[regexp {^scan_out} [lindex [lmap bterm [$end getBTerms] {$bterm getName}] 0]]} {
                    $iterm disconnect
                    $iterm connect $link
                }
            }
        }
    }
}

# Remove every combinational cell that drives nothing, back through its inputs
#
# Registers, clock gates, fill and taps stay. A tie, buffer or clock tree
# cell goes only when it drives nothing at all.
proc sweep_dead_logic {nets} {
    set swept 0
    set names [lsort -unique [lmap net $nets {$net getName}]]
    set block [ord::get_db_block]
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set live 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                lappend diodes $inst
            } else {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL" || [is_filler $driver]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set live 1
                }
            }
            if {$live} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $driver
            incr swept
        }
        foreach diode $diodes {
            odb::dbInst_destroy $diode
            incr swept
        }
        odb::dbNet_destroy $net
    }
    return $swept
}

# Hold every released cell in place and run a step on the new cells alone
#
# Released cells are set FIRM (fixed) rather than LOCKED, since the legalizer moved
# LOCKED neighbours by up to 1.4 um to make room on the routed layout.
proc with_released_fixed {start_cells script} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus FIRM
        }
    }
    set status [catch {uplevel 1 $script} result]
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    if {$status} {
        error $result
    }
}

# Spread the new cells into free sites near their pins, then legalize them
proc place_new_cells {start_cells} {
    with_released_fixed $start_cells {
        global_placement -incremental -skip_io -density 0.72
        detailed_placement
    }
    check_placement
}

proc legalize_new_cells {start_cells} {
    with_released_fixed $start_cells {
        detailed_placement
    }
    check_placement
}

# Repair only new cells and the nets whose pins changed
#
# Every released cell and untouched net is marked do-not-touch for the
# repair, so that it can size and buffer new logic alone, and the marks are
# cleared again before the database is written.
proc repair_new_logic {start_cells start_nets} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && [dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    # Keep released cells fixed here too, since the repair's own legalization
    # otherwise shifts them to make room for its buffers.
    with_released_fixed $start_cells {
        repair_design
        repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -skip_last_gasp {*}$::eco_repair_options
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    legalize_new_cells $start_cells
}

# Remove the wires of every net whose pins changed or moved since a snapshot
proc clear_changed_wires {nets} {
    set cleared {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} {
            continue
        }
        lappend cleared $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $cleared
}

# Released cells whose place or orientation differs from the snapshot
proc moved_released {start_cells} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}
