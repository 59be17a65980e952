# Metal-only fix on the routed 2.1 lane

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# Time the routed base with its final extraction, for the arrival and
# required times that the choice of spares works from
source $flow_dir/common/parasitics.tcl
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)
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
# Each map gives the spare's input pins for each input of the gate, and HI
# the pins tied to the island's high tie. Inputs that a map leaves out stay
# on their low tie: an a21oi with B1 low is a NAND2, an o21ai with B1 high a
# NOR2, an a21o with B1 low or a mux with A0 low an AND2, and an xor2 with
# one input high an inverter.
set stand_ins {
    nand2 {{sg13g2_nand2_1 {A A B B}} {sg13g2_o21ai_1 {A {A1 A2} B B1}} {sg13g2_a21oi_1 {A A1 B A2}}}
    nor2  {{sg13g2_nor2_1 {A A B B}} {sg13g2_a21oi_1 {A {A1 A2} B B1}} {sg13g2_o21ai_1 {A A1 B A2 HI B1}}}
    inv   {{sg13g2_inv_1 {A A}} {sg13g2_xor2_1 {A A HI B}} {sg13g2_nand2_1 {A {A B}}} {sg13g2_nor2_1 {A {A B}}}}
    and2  {{sg13g2_a21o_1 {A A1 B A2}} {sg13g2_mux2_1 {A S B A1}}}
    a21o  {{sg13g2_a21o_1 {A1 A1 A2 A2 B1 B1}}}
    a21oi {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1}}}
    o21ai {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1}}}
    mux2  {{sg13g2_mux2_1 {A0 A0 A1 A1 S S}}}
    xor2  {{sg13g2_xor2_1 {A A B B}}}
    buf4  {{sg13g2_buf_4 {A A}}}
}
set outputs {nand2 Y nor2 Y inv Y and2 X a21o X a21oi Y o21ai Y mux2 X xor2 X buf4 X}
set master_outputs {sg13g2_nand2_1 Y sg13g2_o21ai_1 Y sg13g2_nor2_1 Y sg13g2_a21oi_1 Y sg13g2_inv_1 Y
    sg13g2_a21o_1 X sg13g2_mux2_1 X sg13g2_xor2_1 X sg13g2_buf_4 X
    sg13g2_nand4_1 Y sg13g2_nor4_1 Y sg13g2_a22oi_1 Y sg13g2_a221oi_1 Y}

# Maps for the cells that the cuts free (below)
#
# A freed cell has no tie of its own, so each map joins every input of the
# cell to one of the gate's inputs: a NAND4 with its inputs in pairs is a
# NAND2, an a22oi with each pair joined a NOR2, an a221oi with C1 on the
# first input a NOR2 or, with B1, B2 and C1 joined, an a21oi.
set freed_stand_ins {
    nand2 {{sg13g2_nand2_1 {A A B B}} {sg13g2_o21ai_1 {A {A1 A2} B B1}} {sg13g2_nand4_1 {A {A B} B {C D}}}}
    nor2  {{sg13g2_nor2_1 {A A B B}} {sg13g2_a21oi_1 {A {A1 A2} B B1}} {sg13g2_nor4_1 {A {A B} B {C D}}}
           {sg13g2_a22oi_1 {A {A1 A2} B {B1 B2}}} {sg13g2_a221oi_1 {A {A1 A2 C1} B {B1 B2}}}}
    inv   {{sg13g2_inv_1 {A A}} {sg13g2_nand2_1 {A {A B}}} {sg13g2_nor2_1 {A {A B}}} {sg13g2_a21oi_1 {A {A1 A2 B1}}}
           {sg13g2_o21ai_1 {A {A1 A2 B1}}} {sg13g2_nand4_1 {A {A B C D}}} {sg13g2_nor4_1 {A {A B C D}}}
           {sg13g2_a22oi_1 {A {A1 A2 B1 B2}}} {sg13g2_a221oi_1 {A {A1 A2 B1 B2 C1}}}}
    a21oi {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1}} {sg13g2_a221oi_1 {A1 A1 A2 A2 B1 {B1 B2 C1}}}}
    o21ai {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1}}}
}
set freed {}

# Maps under which a free cell can serve a gate of a kind
proc maps_for {kind inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::freed [$inst getName]]} {
        if {![dict exists $::freed_stand_ins $kind]} {
            return {}
        }
        set options [dict get $::freed_stand_ins $kind]
    } else {
        set options [dict get $::stand_ins $kind]
    }
    set maps {}
    foreach option $options {
        if {[lindex $option 0] eq $master} {
            lappend maps [lindex $option 1]
        }
    }
    return $maps
}
proc fitting_maps {gate kind inst} {
    set maps {}
    foreach map [maps_for $kind $inst] {
        if {[option_fits $gate $map]} {
            lappend maps $map
        }
    }
    return $maps
}

# Loads of each existing net on the base and from the fix's own inputs
#
# A stand-in that joins two inputs puts one more load on its net, which the
# kit's fanout limit of 8 may not allow.
proc base_loads {net_name} {
    set loads 0
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc option_fits {gate map} {
    global gates
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        if {![dict exists $map $pin] || [llength [dict get $map $pin]] < 2 || [string match "new_*" $net]} {
            continue
        }
        set fix_loads 0
        foreach other $gates {
            set other_name [lindex $other 1]
            foreach other_word [lrange $other 3 end] {
                lassign [split $other_word =] other_pin other_net
                if {$other_net ne $net} {
                    continue
                }
                # Another gate's chosen map may join inputs on this net too
                set other_map {}
                if {$other_name ne [lindex $gate 1] && [dict exists $::choice $other_name]} {
                    set other_map [lindex [dict get $::choice $other_name] 1]
                }
                if {[dict exists $other_map $other_pin]} {
                    incr fix_loads [llength [dict get $other_map $other_pin]]
                } else {
                    incr fix_loads
                }
            }
        }
        if {[base_loads $net] + $fix_loads + [llength [dict get $map $pin]] - 1 > 8} {
            return 0
        }
    }
    return 1
}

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

# Cells that the cuts free
#
# The cuts move the pins that the old decodes fed, so each cell of those
# decodes whose output then reaches no input and no port does no work. Such
# a cell sits by its decoder, next to the nets that the fix reads, and
# serves as a spare under a map that joins all of its inputs. A freed cell
# that no gate takes keeps its place in the netlist with every input driven.
set moved_pins {}
foreach {cut_cell cut_pin cut_net} $cut_loads {
    dict set moved_pins $cut_cell/$cut_pin 1
}
proc is_logic {inst} {
    if {[string match "spare_*" [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {tie|fill|antenna|decap|tap|df|dl|lgcp} [[$inst getMaster] getName]]}]
}
set fix_reads {}
foreach gate $gates {
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        if {$pin ne [dict get $outputs [lindex $gate 2]]} {
            dict set fix_reads $net 1
        }
    }
}
set dead {}
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $dead $name] || ![is_logic $inst]} {
            continue
        }
        set outs 0
        set live 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr outs
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0 || [dict exists $fix_reads [string map {\\ {}} [$net getName]]]} {
                set live 1
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_name [string map {\\ {}} [[$load getInst] getName]]
                if {![dict exists $moved_pins $load_name/[[$load getMTerm] getName]] && ![dict exists $dead $load_name]} {
                    set live 1
                }
            }
        }
        if {$outs > 0 && !$live} {
            dict set dead $name $inst
            set again 1
        }
    }
}
foreach name [lsort [dict keys $dead]] {
    set inst [dict get $dead $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $master_outputs $master]} {
        dict set freed [$inst getName] $inst
        lappend free $inst
        set serves free
    } else {
        set serves "not a spare type"
    }
    puts [format "lane fix: freed cell %s (%s), %s" $name $master $serves]
}
puts [format "lane fix: %d cells freed by the cuts, %d of them free to serve" [dict size $dead] [dict size $freed]]

# Island of each free spare, from its name, and of each freed cell, itself
set island_of {}
foreach inst $free {
    if {[dict exists $freed [$inst getName]]} {
        dict set island_of [$inst getName] "freed [$inst getName]"
    } else {
        dict set island_of [$inst getName] [lindex [split [$inst getName] _] 1]
    }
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
set high_ties {}
set placed {}
set assigned {}
set changed_nets {}
set units {}
foreach gate $gates {
    if {[lsearch -exact $units [lindex $gate 0]] < 0} {
        lappend units [lindex $gate 0]
    }
}
# Distance from each unit to each island
set pairs {}
set unit_xy {}
foreach unit $units {
    lassign [unit_anchor $unit] ux uy
    dict set unit_xy $unit [list $ux $uy]
    set ranked {}
    foreach inst $free {
        set island [dict get $island_of [$inst getName]]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ux) + abs($y - $uy)}]
        if {![dict exists $ranked $island] || $distance < [dict get $ranked $island]} {
            dict set ranked $island $distance
        }
    }
    dict for {island distance} $ranked {
        lappend pairs [list $unit $island $distance]
    }
    puts [format "lane fix: unit %s at (%.1f, %.1f) um" $unit [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}

# Place the gates that drive moved pins first, the tightest pin first
#
# Such a gate sits between a decoder's late nets and the register behind the
# moved pin, so it takes the free spare nearest to the cells that it
# connects before the rest of its unit. The moves and swaps below may still
# trade it with another gate where the estimate of every moved pin's slack
# allows, since a freed cell by the moved pin may serve a gate that reads
# the decoder's data better.
set choice {}
set taken {}
set finals {}
foreach cut $cuts {
    lassign $cut unit target net
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} $target]] slack_max]
    if {$slack eq "" || ![string is double $slack]} {
        error "no slack at the moved pin $target"
    }
    foreach gate $gates {
        foreach word [lrange $gate 3 end] {
            if {$word eq "[dict get $outputs [lindex $gate 2]]=$net"} {
                set name [lindex $gate 1]
                if {![dict exists $finals $name] || $slack < [dict get $finals $name]} {
                    dict set finals $name $slack
                }
            }
        }
    }
}
foreach pair [lsort -real -index 1 [lmap {name slack} $finals {list $name $slack}]] {
    set name [lindex $pair 0]
    set gate [lsearch -inline -index 1 $gates $name]
    set kind [lindex $gate 2]
    set pins {}
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        lappend pins $pin $net
    }
    lassign [anchor $pins $placed] ax ay
    set best ""
    foreach option [dict get $stand_ins $kind] {
        lassign $option option_master map
        if {![option_fits $gate $map]} {
            continue
        }
        foreach inst $free {
            if {[dict exists $taken [$inst getName]] || [[$inst getMaster] getName] ne $option_master
                || [dict exists $freed [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set gap [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_map $map
                set best_gap $gap
            }
        }
    }
    foreach inst [dict values $freed] {
        set maps [fitting_maps $gate $kind $inst]
        if {[dict exists $taken [$inst getName]] || [llength $maps] == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set gap [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_map [lindex $maps 0]
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "gate $name: no free spare left for $kind"
    }
    dict set taken [$best getName] $name
    dict set choice $name [list $best $best_map $best_gap]
    lassign [$best getLocation] x y
    dict set placed [dict get $pins [dict get $outputs $kind]] [list $x $y]
    puts [format "lane fix: %s drives a moved pin with %+.3f ns on the base, first on %s" $name [lindex $pair 1] [$best getName]]
}

# Choose the spares for the other gates, the closest unit and island first
#
# Taking the pairs of unit and island in order of distance gives each unit
# the islands nearest to it that no nearer unit has filled, and keeps a
# unit's chains together.
foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair unit island distance
    foreach gate $gates {
        set name [lindex $gate 1]
        if {[lindex $gate 0] ne $unit || [dict exists $choice $name]} {
            continue
        }
        set kind [lindex $gate 2]
        if {![dict exists $stand_ins $kind]} {
            error "gate $name: no spare serves $kind"
        }
        set pins {}
        foreach word [lrange $gate 3 end] {
            lassign [split $word =] pin net
            lappend pins $pin $net
        }
        if {[catch {anchor $pins $placed} point]} {
            set point [dict get $unit_xy $unit]
        }
        lassign $point ax ay
        set best ""
        foreach option [dict get $stand_ins $kind] {
            lassign $option option_master map
            if {![option_fits $gate $map]} {
                continue
            }
            foreach inst $free {
                if {[dict exists $taken [$inst getName]] || [dict get $island_of [$inst getName]] ne $island
                    || [[$inst getMaster] getName] ne $option_master || [dict exists $freed [$inst getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                set gap [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $inst
                    set best_map $map
                    set best_gap $gap
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {[string match "freed *" $island]} {
            set inst [dict get $freed [lindex $island 1]]
            set maps [fitting_maps $gate $kind $inst]
            if {![dict exists $taken [$inst getName]] && [llength $maps] > 0} {
                set best $inst
                set best_map [lindex $maps 0]
                lassign [$inst getLocation] x y
                set best_gap [expr {abs($x - $ax) + abs($y - $ay)}]
            }
        }
        if {$best eq ""} {
            continue
        }
        dict set taken [$best getName] $name
        dict set choice $name [list $best $best_map $best_gap]
        lassign [$best getLocation] x y
        dict set placed [dict get $pins [dict get $outputs $kind]] [list $x $y]
    }
}

# Improve the choice by moves and swaps, for timing and then wire
#
# Each gate's delay is estimated as 0.25 ns plus its drive resistance times
# the wire and pin load of its output, the wire taken as 0.2 fF per um of
# half-perimeter. An existing net keeps its arrival time on the base and
# gains its driver's resistance times the wire that the fix adds to it. A
# moved pin keeps its required time. The cost counts every nanosecond by
# which a moved pin's estimated slack falls below 1 ns a thousand times over
# its micrometres of half-perimeter, so wire decides only among choices of
# equal timing.
set wire_pf_per_um 0.0002
set pin_pf 0.004
set margin_ns 1.0
proc drive_kohm {master} {
    if {[regexp {_(\d+)$} $master -> strength]} {
        return [expr {15.0 / $strength}]
    }
    return 15.0
}

# Gates, their pins and the nets that they share
set gate_pins {}
set gate_kind {}
set gate_output {}
set net_gates {}
foreach gate $gates {
    set name [lindex $gate 1]
    set kind [lindex $gate 2]
    dict set gate_kind $name $kind
    set pins {}
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        lappend pins $pin $net
        dict lappend net_gates $net $name
    }
    dict set gate_pins $name $pins
    dict set gate_output $name [dict get $pins [dict get $outputs $kind]]
}

# Fixed cells of each net, and the base's timing of existing nets and moved pins
set net_fixed {}
set net_arrival {}
set net_drive {}
set net_base_hpwl {}
proc box_hpwl {points} {
    if {[llength $points] < 4} {
        return 0
    }
    set xs {}
    set ys {}
    foreach {x y} $points {
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
dict for {net names} $net_gates {
    set box {}
    if {![string match "new_*" $net]} {
        set db_net [find_net $net]
        foreach iterm [$db_net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend box $x $y
            if {[$iterm isOutputSignal]} {
                set driver_pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                set arrival [get_property $driver_pin arrival_max]
                if {$arrival eq "" || ![string is double $arrival]} {
                    error "no arrival time at the driver of $net"
                }
                dict set net_arrival $net $arrival
                dict set net_drive $net [drive_kohm [[[$iterm getInst] getMaster] getName]]
            }
        }
        if {![dict exists $net_arrival $net]} {
            error "net $net has no driver in the base"
        }
        dict set net_base_hpwl $net [box_hpwl $box]
    }
    dict set net_fixed $net $box
}
set cut_required {}
foreach cut $cuts {
    lassign $cut unit target net
    lassign [split $target /] cell pin
    lassign [[dict get $cells $cell] getLocation] x y
    dict set net_fixed $net [concat [dict get $net_fixed $net] [list $x $y]]
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $target]]
    set arrival [get_property $sta_pin arrival_max]
    set slack [get_property $sta_pin slack_max]
    if {$arrival eq "" || $slack eq "" || ![string is double $slack]} {
        error "no timing at the moved pin $target"
    }
    dict set cut_required $target [list $net [expr {$arrival + $slack}]]
}

# Estimated slack of every moved pin, and the wire, for one placement of the gates
proc evaluate {location} {
    global gates gate_pins gate_kind gate_output net_fixed net_gates net_arrival net_drive net_base_hpwl
    global cut_required wire_pf_per_um pin_pf margin_ns outputs choice_master
    set hpwl {}
    set total 0
    dict for {net names} $net_gates {
        set points [dict get $net_fixed $net]
        foreach name [lsort -unique $names] {
            lappend points {*}[dict get $location $name]
        }
        dict set hpwl $net [box_hpwl $points]
        incr total [dict get $hpwl $net]
    }
    set arrival {}
    dict for {net value} $net_arrival {
        set added [expr {max(0, [dict get $hpwl $net] - [dict get $net_base_hpwl $net])}]
        dict set arrival $net [expr {$value + [dict get $net_drive $net] * $wire_pf_per_um * $added / 1000.0}]
    }
    foreach gate $gates {
        set name [lindex $gate 1]
        set out [dict get $gate_output $name]
        set latest 0.0
        foreach {pin net} [dict get $gate_pins $name] {
            if {$net ne $out && [dict exists $arrival $net]} {
                set latest [expr {max($latest, [dict get $arrival $net])}]
            }
        }
        set loads [expr {[llength [lsort -unique [dict get $net_gates $out]]] - 1}]
        set load [expr {$wire_pf_per_um * [dict get $hpwl $out] / 1000.0 + $pin_pf * ($loads + 1)}]
        dict set arrival $out [expr {$latest + 0.25 + [drive_kohm [dict get $choice_master $name]] * $load}]
    }
    set penalty 0.0
    set worst 1e9
    dict for {target record} $cut_required {
        lassign $record net required
        set slack [expr {$required - [dict get $arrival $net]}]
        set worst [expr {min($worst, $slack)}]
        set penalty [expr {$penalty + max(0.0, $margin_ns - $slack)}]
    }
    return [list [expr {$penalty * 1e3 * 1000 + $total}] $worst $total]
}
proc option_for {kind inst} {
    return [lindex [maps_for $kind $inst] 0]
}
set location {}
set choice_master {}
dict for {name record} $choice {
    set inst [lindex $record 0]
    dict set location $name [$inst getLocation]
    dict set choice_master $name [[$inst getMaster] getName]
}
lassign [evaluate $location] cost worst wire
puts [format "lane fix: first choice, worst estimated slack %+.3f ns, %.1f um of half-perimeter" $worst [expr {$wire / double($dbu)}]]
set radius [expr {400 * $dbu}]
for {set pass 1} {$pass <= 8} {incr pass} {
    set improved 0
    foreach gate $gates {
        set name [lindex $gate 1]
        set kind [dict get $gate_kind $name]
        lassign [dict get $choice $name] current
        lassign [$current getLocation] cx cy

        # Move to a free spare nearby
        foreach inst $free {
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $cx) + abs($y - $cy) > $radius} {
                continue
            }
            set master [[$inst getMaster] getName]
            set map [option_for $kind $inst]
            if {$map eq "" || ![option_fits $gate $map]} {
                continue
            }
            set trial [dict replace $location $name [list $x $y]]
            set saved [dict get $choice_master $name]
            dict set choice_master $name $master
            lassign [evaluate $trial] trial_cost
            if {$trial_cost < $cost} {
                dict unset taken [$current getName]
                dict set taken [$inst getName] $name
                dict set choice $name [list $inst $map 0]
                set location $trial
                set cost $trial_cost
                set current $inst
                lassign [$inst getLocation] cx cy
                incr improved
            } else {
                dict set choice_master $name $saved
            }
        }

        # Swap with a gate nearby whose spare can serve each
        foreach other $gates {
            set other_name [lindex $other 1]
            if {$other_name eq $name} {
                continue
            }
            lassign [dict get $choice $other_name] other_inst
            lassign [$other_inst getLocation] x y
            if {abs($x - $cx) + abs($y - $cy) > $radius} {
                continue
            }
            set master [[$other_inst getMaster] getName]
            set other_master [[$current getMaster] getName]
            set map [option_for $kind $other_inst]
            set other_map [option_for [dict get $gate_kind $other_name] $current]
            if {$map eq "" || $other_map eq "" || ![option_fits $gate $map] || ![option_fits $other $other_map]} {
                continue
            }
            set trial [dict replace $location $name [list $x $y] $other_name [$current getLocation]]
            set saved [list [dict get $choice_master $name] [dict get $choice_master $other_name]]
            dict set choice_master $name $master
            dict set choice_master $other_name $other_master
            lassign [evaluate $trial] trial_cost
            if {$trial_cost < $cost} {
                dict set taken [$other_inst getName] $name
                dict set taken [$current getName] $other_name
                dict set choice $other_name [list $current $other_map 0]
                dict set choice $name [list $other_inst $map 0]
                set location $trial
                set cost $trial_cost
                set current $other_inst
                lassign [$other_inst getLocation] cx cy
                incr improved
            } else {
                dict set choice_master $name [lindex $saved 0]
                dict set choice_master $other_name [lindex $saved 1]
            }
        }
    }
    lassign [evaluate $location] cost worst wire
    puts [format "lane fix: pass %d, %d changes, worst estimated slack %+.3f ns, %.1f um of half-perimeter" \
        $pass $improved $worst [expr {$wire / double($dbu)}]]
    if {$improved == 0} {
        break
    }
}

# Connect each gate's spare
foreach gate $gates {
    set unit [lindex $gate 0]
    set name [lindex $gate 1]
    set kind [lindex $gate 2]
    set pins {}
    foreach word [lrange $gate 3 end] {
        lassign [split $word =] pin net
        lappend pins $pin $net
    }
    if {![dict exists $choice $name]} {
        error "gate $name: no free spare left for $kind"
    }
    lassign [dict get $choice $name] best best_map best_distance
    set spare_name [$best getName]
    if {[dict exists $used $spare_name]} {
        error "spare $spare_name used twice"
    }
    dict set used $spare_name $name
    $best setDoNotTouch 0

    # Take every mapped input off its tie net
    set output_pin [dict get $outputs $kind]
    foreach {pin spare_pins} $best_map {
        foreach spare_pin $spare_pins {
            set iterm [$best findITerm $spare_pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL"} {
                $tie setDoNotTouch 0
                $iterm disconnect
                lappend changed_nets $tie
            }
        }
    }

    # Tie the stand-in's HI pins to the island's high tie
    if {[dict exists $best_map HI]} {
        set island [dict get $island_of $spare_name]
        if {![dict exists $high_ties $island]} {
            set tie_cell [dict get $cells [format "spare_%s_19_tiehi" $island]]
            set tie_net [odb::dbNet_create $block [format "spare_%s_19_tiehi_high" $island]]
            $tie_cell setDoNotTouch 0
            [$tie_cell findITerm L_HI] connect $tie_net
            dict set high_ties $island $tie_net
            dict set used [$tie_cell getName] "high tie"
        }
        set tie_net [dict get $high_ties $island]
        foreach spare_pin [dict get $best_map HI] {
            [$best findITerm $spare_pin] connect $tie_net
        }
        lappend changed_nets $tie_net
        if {[llength [$tie_net getITerms]] > 9} {
            error "high tie of island $island drives more than 8 inputs"
        }
    }
    set out_net [dict get $pins $output_pin]
    set db_out [odb::dbNet_create $block $out_net]
    set out_iterm [$best findITerm [dict get $master_outputs [[$best getMaster] getName]]]
    if {[$out_iterm getNet] ne "NULL"} {
        set old_out [$out_iterm getNet]
        $old_out setDoNotTouch 0
        $out_iterm disconnect
        lappend changed_nets $old_out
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

# Keep every net that the fix touches within the kit's fanout limit of 8
proc check_fanout {nets} {
    foreach net [lsort -unique $nets] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            error "net [$net getName] drives $loads inputs after the fix, more than 8"
        }
    }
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

# Keep every input of a freed cell that no gate took on a driven net
#
# Such a cell can read a freed cell that a gate took. Its input then moves
# to a driven net among its other inputs, which keeps it from floating; its
# output drives nothing either way.
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}
dict for {name inst} $dead {
    if {[dict exists $used [$inst getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL" || [driven $net]} {
            continue
        }
        set to ""
        foreach other $inputs {
            if {[$other getNet] ne "NULL" && [driven [$other getNet]]} {
                set to [$other getNet]
                break
            }
        }
        if {$to eq ""} {
            error "freed cell $name keeps no driven input"
        }
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $to setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        lappend changed_nets $net $to
        puts [format "lane fix: freed cell %s keeps %s on %s, since %s lost its driver" $name \
            [[$iterm getMTerm] getName] [$to getName] [$net getName]]
    }
}

# Remove the nets that the fix left without a pin
set kept {}
set by_name {}
foreach net $changed_nets {
    dict set by_name [$net getName] $net
}
foreach net [dict values $by_name] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts [format "lane fix: net %s removed, with no pin left" [$net getName]]
        odb::dbNet_destroy $net
        continue
    }
    lappend kept $net
}
set changed_nets $kept

check_fanout $changed_nets
puts "lane fix: every changed net drives 8 inputs or fewer"

# List the spares taken into use, for the spare check
#
# A freed cell is no spare: it is listed here, and the spare check does not
# look at it.
set handle [open $::env(USED) w]
set spares_in_use 0
set freed_in_use 0
foreach cell [lsort [dict keys $used]] {
    if {[dict exists $freed $cell]} {
        puts [format "lane fix: freed cell %s serves %s" $cell [dict get $used $cell]]
        incr freed_in_use
        continue
    }
    puts $handle $cell
    incr spares_in_use
}
close $handle
puts [format "lane fix: %d spares and %d freed cells taken into use" $spares_in_use $freed_in_use]

# Remove the wires of the changed nets and route them again
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "lane fix: %d nets routed again" [llength $changed_nets]]
set_routing_layers -signal Metal2-Metal4
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc [file rootname $::env(OUTPUT)]_drc.rpt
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
