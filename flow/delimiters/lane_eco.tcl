# Metal-only fix on the routed 2.1 lane

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every cell's master and place, to show that none changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Index cells and nets by their names without the netlist's escapes
set cells {}
foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Gate types of the fix, with the spare masters that can stand in for each
#
# A two-input NOR or NAND can also be made from a spare AND-OR-invert or
# OR-AND-invert cell with its first two inputs joined.
set stand_ins {
    nand2 {{sg13g2_nand2_1 {A A B B}} {sg13g2_o21ai_1 {A {A1 A2} B B1}}}
    nor2  {{sg13g2_nor2_1 {A A B B}} {sg13g2_a21oi_1 {A {A1 A2} B B1}}}
    inv   {{sg13g2_inv_1 {A A}}}
    a21o  {{sg13g2_a21o_1 {A1 A1 A2 A2 B1 B1}}}
    a21oi {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1}}}
    o21ai {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1}}}
    mux2  {{sg13g2_mux2_1 {A0 A0 A1 A1 S S}}}
    xor2  {{sg13g2_xor2_1 {A A B B}}}
    buf4  {{sg13g2_buf_4 {A A}}}
}
set outputs {nand2 Y nor2 Y inv Y a21o X a21oi Y o21ai Y mux2 X xor2 X buf4 X}
set master_outputs {sg13g2_nand2_1 Y sg13g2_o21ai_1 Y sg13g2_nor2_1 Y sg13g2_a21oi_1 Y sg13g2_inv_1 Y
    sg13g2_a21o_1 X sg13g2_mux2_1 X sg13g2_xor2_1 X sg13g2_buf_4 X}

# Find the free spare cells
#
# A spare is free while its output drives no net and every input sits on a
# tie net of its island.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match "spare_*" $name] || ![dict exists $master_outputs $master]} {
        continue
    }
    set out [[$inst findITerm [dict get $master_outputs $master]] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        continue
    }
    lappend free $inst
}
puts [format "lane fix: %d free spare gates" [llength $free]]

# Read the fix
set gates {}
set cuts {}
set unit ""
set handle [open $::env(FIX)]
while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        unit {set unit [lindex $words 1]}
        gate {lappend gates [list $unit {*}[lrange $words 1 end]]}
        cut {lappend cuts [list $unit {*}[lrange $words 1 end]]}
        default {error "unparsed fix line: $line"}
    }
}
close $handle

# Centre of the placed cells that a gate connects to
proc anchor {pins placed} {
    global cells
    set xs {}
    set ys {}
    foreach {pin net} $pins {
        if {[dict exists $placed $net]} {
            lassign [dict get $placed $net] x y
            lappend xs $x
            lappend ys $y
            continue
        }
        if {[string match "new_*" $net]} {
            continue
        }
        set db_net [find_net $net]
        foreach iterm [$db_net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    foreach {cut_cell cut_pin cut_net} $::cut_loads {
        foreach {pin net} $pins {
            if {$net eq $cut_net} {
                lassign [[dict get $cells $cut_cell] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        error "no placed cell to anchor [join $pins]"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Loads that the cuts move onto new nets, to anchor the gates that drive them
set cut_loads {}
foreach cut $cuts {
    lassign $cut unit target net
    lassign [split $target /] cell pin
    if {![dict exists $cells $cell]} {
        error "no cell $cell for the cut $target"
    }
    lappend cut_loads $cell $pin $net
}

# Island of each free spare, from its name
set island_of {}
foreach inst $free {
    dict set island_of [$inst getName] [lindex [split [$inst getName] _] 1]
}

# Centre of the placed cells that a unit's gates and cuts connect to
proc unit_anchor {unit} {
    global gates cuts cells
    set xs {}
    set ys {}
    foreach gate $gates {
        if {[lindex $gate 0] ne $unit} {
            continue
        }
        foreach word [lrange $gate 3 end] {
            lassign [split $word =] pin net
            if {[string match "new_*" $net]} {
                continue
            }
            foreach iterm [[find_net $net] getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    foreach cut $cuts {
        if {[lindex $cut 0] eq $unit} {
            lassign [[dict get $cells [lindex [split [lindex $cut 1] /] 0]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Assign each unit's gates to the islands nearest the unit, filling the
# nearest island first
#
# Keeping a unit's gates together keeps the chains of the fix inside one or
# two islands, so that only the unit's inputs and outputs cross the lane.
set used {}
set placed {}
set assigned {}
set changed_nets {}
set units {}
foreach gate $gates {
    if {[lsearch -exact $units [lindex $gate 0]] < 0} {
        lappend units [lindex $gate 0]
    }
}
set island_order {}
foreach unit $units {
    lassign [unit_anchor $unit] ux uy
    set ranked {}
    foreach inst $free {
        set island [dict get $island_of [$inst getName]]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ux) + abs($y - $uy)}]
        if {![dict exists $ranked $island] || $distance < [dict get $ranked $island]} {
            dict set ranked $island $distance
        }
    }
    set order [lmap pair [lsort -integer -index 1 [lmap {island distance} $ranked {list $island $distance}]] {lindex $pair 0}]
    dict set island_order $unit $order
    puts [format "lane fix: unit %s at (%.1f, %.1f) um, islands by distance %s" $unit \
        [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}] [join [lrange $order 0 5] " "]]
}
foreach gate $gates {
    set unit [lindex $gate 0]
    set name [lindex $gate 1]
    set kind [lindex $gate 2]
    set pins {}
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        lappend pins $pin $net
    }
    if {![dict exists $stand_ins $kind]} {
        error "gate $name: no spare serves $kind"
    }
    lassign [anchor $pins $placed] ax ay
    set best ""
    foreach island [dict get $island_order $unit] {
        foreach option [dict get $stand_ins $kind] {
            lassign $option option_master map
            foreach inst $free {
                if {[dict exists $used [$inst getName]] || [dict get $island_of [$inst getName]] ne $island
                    || [[$inst getMaster] getName] ne $option_master} {
                    continue
                }
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_map $map
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "gate $name: no free spare left for $kind"
    }
    set spare_name [$best getName]
    if {[dict exists $used $spare_name]} {
        error "spare $spare_name used twice"
    }
    dict set used $spare_name $name
    $best setDoNotTouch 0

    # Take every input off its tie net and put it on the fix's net
    set output_pin [dict get $outputs $kind]
    foreach {pin net} $pins {
        if {$pin eq $output_pin} {
            continue
        }
        foreach spare_pin [dict get $best_map $pin] {
            set iterm [$best findITerm $spare_pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL"} {
                $tie setDoNotTouch 0
                $iterm disconnect
                lappend changed_nets $tie
            }
        }
    }
    set out_net [dict get $pins $output_pin]
    set db_out [odb::dbNet_create $block $out_net]
    set out_iterm [$best findITerm [dict get $master_outputs [[$best getMaster] getName]]]
    if {[$out_iterm getNet] ne "NULL"} {
        $out_iterm disconnect
    }
    $out_iterm connect $db_out
    lappend changed_nets $db_out
    lassign [$best getLocation] x y
    dict set placed $out_net [list $x $y]
    dict set assigned $name [list $unit $kind $spare_name $best $best_map $pins $best_distance]
}

# Connect the inputs, now that every new net exists
dict for {name record} $assigned {
    lassign $record unit kind spare_name inst map pins distance
    set output_pin [dict get $outputs $kind]
    foreach {pin net} $pins {
        if {$pin eq $output_pin} {
            continue
        }
        set db_net [find_net $net]
        $db_net setDoNotTouch 0
        foreach spare_pin [dict get $map $pin] {
            [$inst findITerm $spare_pin] connect $db_net
        }
        lappend changed_nets $db_net
    }
    puts [format "lane fix: %s %s %s as %s (%s), %.1f um from its anchor" $unit $name $kind $spare_name \
        [[$inst getMaster] getName] [expr {$distance / double($dbu)}]]
}

# Move the cut pins onto their new nets
foreach cut $cuts {
    lassign $cut unit target net
    lassign [split $target /] cell pin
    set inst [dict get $cells $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $target"
    }
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    set db_net [find_net $net]
    $iterm connect $db_net
    lappend changed_nets $old $db_net
    puts [format "lane fix: %s cut %s from %s to %s" $unit $target [$old getName] $net]
}

# List the spares taken into use, for the spare check
set handle [open $::env(USED) w]
foreach spare [lsort [dict keys $used]] {
    puts $handle $spare
}
close $handle
puts [format "lane fix: %d spares taken into use" [dict size $used]]

# Remove the wires of the changed nets and route them again
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "lane fix: %d nets routed again" [llength $changed_nets]]
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc [file rootname $::env(OUTPUT)]_drc.rpt
set report [open [file rootname $::env(OUTPUT)]_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "lane fix: detailed route, $violations violations"

# Check the antennas of the new wires, since a metal fix cannot add a diode
check_antennas -report_file [file rootname $::env(OUTPUT)]_antenna.rpt
set report [open [file rootname $::env(OUTPUT)]_antenna.rpt]
set antennas [regexp -all -line {^\s*Net:} [read $report]]
close $report
puts "lane fix: $antennas nets over an antenna ratio"

# Stop on any cell that was added, removed, resized or moved
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "lane fix: cell $name added"
        incr differences
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "lane fix: cell $name changed"
        incr differences
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    puts "lane fix: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
    incr differences
}
puts "lane fix: $differences cells added, removed, resized or moved"

set reports [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def ${reports}.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} ${reports}.v
if {$differences > 0 || $violations > 0 || $antennas > 0} {
    error "the fix is not metal-only and clean"
}
