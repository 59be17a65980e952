# Electrical ECO, release 2.1

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl

set block [ord::get_db_block]
set reports [file rootname $::env(OUTPUT)]

# Extract the routed top and time each corner with its own SPEF
proc extract_wires {prefix} {
    write_corner_spefs $prefix
    read_corner_spefs $prefix
}

# List driver pins over their limits at the slow corner
#
# Pins of the banks and lanes are left out. The bank view's limit on A_DOUT
# is read as almost nothing, so every bank output shows as over, and no
# repair can change a macro pin.
proc pins_over {report} {
    report_check_types -max_capacitance -max_slew -violators -digits 4 -scenes slow > $report
    set input [open $report]
    set kind ""
    set pins {}
    set macro_pins 0
    foreach line [split [read $input] "\n"] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit value]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            incr macro_pins
            continue
        }
        set unit [dict get {slew ns capacitance pF} $kind]
        lappend pins [list $kind $name "$value $unit, limit $limit $unit"]
    }
    close $input
    return [list $pins $macro_pins]
}

# Print the pins over and the slack at both corners
proc report_eco {when} {
    lassign [pins_over ${::reports}_${when}_limits.rpt] pins macro_pins
    puts "[current_design] eco $when: [llength $pins] cell pins over a limit at slow, $macro_pins macro pins left out"
    foreach pin $pins {
        lassign $pin kind name figures
        puts "[current_design] eco $when: max $kind $name $figures"
    }
    set figures {}
    foreach scene [sta::scenes] {
        lappend figures [format "setup %.3f hold %.3f ns at %s" \
            [corner_slack $scene max] [corner_slack $scene min] [$scene name]]
    }
    puts "[current_design] eco $when: [join $figures {, }]"
    return [llength $pins]
}

# Describe the cell, master, place and orientation behind every pin of a net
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

# Time the routed level with the final extraction's SPEF, read before the constraints
#
# On the router's own extraction the 2.0 top kept +0.097 ns of hold at the
# fast corner, where the final extraction and sign-off gave +0.016 ns (a scan
# hop in the descriptor table), so the repair below did not run. The
# SPEF of each corner comes from the final extraction of the routed database
# (SPEF_PREFIX).
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set over [report_eco before]

# Hold the routed level to a floor of hold slack at every corner
#
# A metal-only fix cannot add a delay cell, so the base keeps 0.05 ns above
# sign-off's hold uncertainty. The floor is above that, since the new hold
# buffers and their wires are timed on the router's estimate. The lane's is
# lower, because each hold buffer on a store response input delays the top's
# return path into that pin.
set hold_floor [dict get {lane 0.07 jammer 0.1} [current_design]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {corner_slack $scene min}]]
set short_hold [expr {$worst_hold < $hold_floor}]
if {$short_hold} {
    puts [format "%s eco: hold slack %.3f ns, under the floor of %.3f ns" [current_design] $worst_hold $hold_floor]
}

# Where ECO_SETUP_MARGIN is given, a setup miss at any corner repairs too
#
# The repair then aims that far above zero, since its new cells and wires are
# timed by the router's own extraction, and leaves the clock tree as it is
# (-skip_last_gasp), since a changed tree moves the hold of every path that
# it clocks.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : ""}]
set short_setup 0
if {$setup_margin ne ""} {
    set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {corner_slack $scene max}]]
    set short_setup [expr {$worst_setup < 0}]
    if {$short_setup} {
        puts [format "%s eco: setup slack %.3f ns, under 0" [current_design] $worst_setup]
    }
}
set repair [expr {$over > 0 || $short_hold || $short_setup}]

if {$repair} {
    # Record what every net connects and every cell is
    set before_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set before_nets [$net getName] [net_pins $net]
    }
    set before_cells {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Open an incremental route with the global route stage's layers
    if {[current_design] eq "lane"} {
        set top_layer Metal4
        set_routing_layers -signal Metal2-Metal4
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.15
        set_global_routing_layer_adjustment Metal4 0.15
    } else {
        set top_layer Metal5
        set_routing_layers -signal Metal2-Metal5
        set_global_routing_layer_adjustment Metal2 0.05
        set_global_routing_layer_adjustment Metal3 0.1
        set_global_routing_layer_adjustment Metal4 0.0
        set_global_routing_layer_adjustment Metal5 0.1
    }
    global_route -start_incremental

    # Repair the limits, and timing only where that broke it
    repair_design
    set slacks {}
    foreach scene [sta::scenes] {
        lappend slacks [corner_slack $scene max] [corner_slack $scene min]
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    if {$worst < 0 && $setup_margin ne ""} {
        puts [format "%s eco: worst slack %.3f ns after the repair, so setup is repaired to %.3f ns" \
            [current_design] $worst $setup_margin]
        repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
        set short_hold 1
    } elseif {$worst < 0} {
        puts [format "%s eco: worst slack %.3f ns after the repair, so timing is repaired" [current_design] $worst]
        repair_timing -setup -hold
    }
    # With ECO_HOLD_MISSED_ONLY=1 only the ends under the floor get hold
    # cells; else the repair also pads ends that meet it narrowly
    set hold_options {}
    if {[info exists ::env(ECO_HOLD_MISSED_ONLY)] && $::env(ECO_HOLD_MISSED_ONLY)} {
        lappend hold_options -hold_missed_only
    }
    if {$short_hold} {
        repair_timing -hold -hold_margin $hold_floor {*}$hold_options
    }

    # Legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # List the cells that changed
    set added {}
    set resized {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before_cells $name]} {
            lappend added "$name ($master)"
            continue
        }
        lassign [dict get $before_cells $name] old_master location
        if {$old_master ne $master} {
            lappend resized "$name ($old_master to $master)"
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed [expr {[dict size $before_cells] + [llength $added] - [llength [$block getInsts]]}]
    puts "[current_design] eco: [llength $added] cells added, [llength $resized] resized, $removed removed, $moved unchanged cells moved"
    foreach change [concat $added $resized] {
        puts "[current_design] eco: $change"
    }

    # Remove the wires of every net whose pins changed or moved
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} {
            continue
        }
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[current_design] eco: [llength $rerouted] nets to route again: [lrange $rerouted 0 19]"

    # Route the changed nets
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -output_drc ${reports}_drc.rpt
    check_antennas -report_file ${reports}_antenna.rpt

    # Count what the router left
    set report [open ${reports}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "[current_design] eco detailed route: $violations violations"
} else {
    puts "[current_design] eco: nothing over and hold above the floor, so the database is kept as it is"
}

write_db $::env(OUTPUT)

# Time the result
if {$repair} {
    extract_wires ${reports}_after
    report_eco after
}
report_stage "eco"
