# Pin order from the routed DEF

source [file join [file dirname [info script]] common.tcl]
source flow/common/kit.tcl
source flow/common/pin_order.tcl
set_thread_count $::env(THREADS)

read_def [need $::env(DEF)]
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Number the south pins in the PHY quad order, lane 0 first
if {$level eq "jammer"} {
    set quad {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend quad {*}[phy_quad_order $lane]
    }
} else {
    set quad [phy_quad_order]
}
set rank {}
foreach name $quad {
    dict set rank $name [dict size $rank]
}

# Find each signal pin's edge, position along it and layer
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        fail "$name has [llength $bpins] pins, expected one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
        fail "$name is on no edge"
    }
    set lane ""
    set bit ""
    set order ""
    if {$edge eq "south"} {
        regexp {^(?:phy_rx|phy_tx|cap)(\d+)_} $name -> lane
        if {![regexp {\[(\d+)\]$} $name -> bit]} {
            set bit valid
        }
        if {[dict exists $rank $name]} {
            set order [dict get $rank $name]
        }
    }
    lappend rows [list $edge $position $name [[$box getTechLayer] getName] $lane $bit $order]
}

# Write the pins edge by edge, west to east and south to north
set path $::env(OUTPUT)
set stream [open $path w]
puts $stream "pin,edge,position_um,layer,lane,bit,order"
foreach edge {south north west east} {
    set pins [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    foreach row $pins {
        lassign $row edge position name layer lane bit order
        puts $stream [format "%s,%s,%.3f,%s,%s,%s,%s" $name $edge $position $layer $lane $bit $order]
    }
    set layers [lsort -unique [lmap row $pins {lindex $row 3}]]
    puts "handoff: $level $edge edge: [llength $pins] pins on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
}
close $stream
puts "handoff: wrote [file tail $path]"
