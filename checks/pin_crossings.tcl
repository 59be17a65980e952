# PHY pin order crossings

# Read the views, the written pin order and the placed top
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
source flow/common/pin_order.tcl
if {![file readable $::env(DEF)]} {
    puts "crossings: FAIL cannot read $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "crossings: [$block getName] from $::env(DEF)"

# Number the PHY quad order, lane 0 first
set expected {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend expected {*}[phy_quad_order $lane]
}
set rank [dict create]
set position 0
foreach name $expected {
    dict set rank $name $position
    incr position
}
puts "crossings: [llength $expected] pins in the PHY quad order"

# Collect the signal pins on the south edge, west to east
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
            }
        }
    }
}
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
puts "crossings: [llength $south] signal pins on the south edge"

# Every listed pin must be on the edge, and every pin on the edge listed
set failures 0
set missing {}
foreach name $expected {
    if {$name ni $south} {
        lappend missing $name
    }
}
set extra {}
set order {}
foreach name $south {
    if {[dict exists $rank $name]} {
        lappend order [dict get $rank $name]
    } else {
        lappend extra $name
    }
}
if {[llength $missing]} {
    puts "crossings: FAIL [llength $missing] pins of the order are not on the south edge: [join [lrange $missing 0 7] {, }]"
    incr failures
}
if {[llength $extra]} {
    puts "crossings: FAIL [llength $extra] south pins are not in the order: [join [lrange $extra 0 7] {, }]"
    incr failures
}

# Count crossings as inversions of the die order against the quad order, as
# in Tzeng, Chen and Chen, "Pin Assignment Approach to PGA Package and PCB
# Codesign", section 3.1: two nets cross when their pins stand in opposite
# order on the two sides, and the crossing number is the sum of the
# inversion values.
set crossings 0
set count [llength $order]
for {set first 0} {$first < $count} {incr first} {
    set value [lindex $order $first]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        if {[lindex $order $second] < $value} {
            incr crossings
        }
    }
}
puts "crossings: $crossings crossings between the PHY quad order and the south edge"
if {$crossings > 0} {
    puts "crossings: FAIL the south edge must follow the PHY quad order"
    incr failures
}

if {$failures} {
    exit 1
}
puts "crossings: PASS"
