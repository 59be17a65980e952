# Channels between lanes

set widest 20.0

# Read the views and the placed top
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
if {![file readable $::env(DEF)]} {
    puts "channels: FAIL cannot read $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "channels: [$block getName] from $::env(DEF)"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Find the lanes, west to east
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
        lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
puts "channels: [llength $lanes] lanes: [join [lmap lane $lanes {$lane getName}] {, }]"
if {[llength $lanes] != 4} {
    puts "channels: FAIL expected 4 lanes"
    exit 1
}

# Measure each channel and count the cells that reach into it
set failures 0
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    set x_min [$west xMax]
    set x_max [$east xMin]
    set y_min [expr {min([$west yMin], [$east yMin])}]
    set y_max [expr {max([$west yMax], [$east yMax])}]
    set width [um [expr {$x_max - $x_min}]]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            lappend inside [$inst getName]
        }
    }
    set names "[[lindex $lanes [expr {$index - 1}]] getName] to [[lindex $lanes $index] getName]"
    puts [format "channels: %s, %.2f um wide, x %.2f to %.2f um, %d cells in it" \
        $names $width [um $x_min] [um $x_max] [llength $inside]]
    if {$width > $widest || $width < 0} {
        puts [format "channels: FAIL %s is %.2f um wide, more than %.0f um or overlapping" $names $width $widest]
        incr failures
    }
    if {[llength $inside] > 0} {
        puts "channels: FAIL $names holds [join [lrange $inside 0 4] {, }]"
        incr failures
    }
}

if {$failures} {
    puts "channels: FAIL $failures faults"
    exit 1
}
puts "channels: PASS"
