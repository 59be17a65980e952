# Layout abstract of the routed top

source [file join [file dirname [info script]] common.tcl]
source flow/common/settings.tcl

read_db [need $::env(DB)]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set supply_layer $::env(SUPPLY_LAYER)

# Collect the supply straps on the top layer
#
# They must run across the whole block, since the chip feeds them at both
# ends and the obstruction below is cut along them.
set straps {}
set other_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                incr other_shapes
                continue
            }
            if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]
if {![llength $straps]} {
    fail "no supply strap runs across the block on $supply_layer"
}
puts "handoff: [$block getName] has [llength $straps] supply straps on $supply_layer and $other_shapes supply pin shapes on other layers"

# Write the abstract as the lane's is written
set full $::env(OUTPUT).full
write_abstract_lef {*}$abstract_options $full

# Obstruct the top layer between the straps only
#
# The abstract closes the top layer over the whole inside of the block, which
# would also cover the supply pins and their ends at the west and east edges.
set bands {}
set bottom [$die yMin]
foreach strap $straps {
    lassign $strap low high
    if {$low > $bottom} {
        lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {$low / double($dbu)}]]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < [$die yMax]} {
    lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# Keep the supply pins on the top layer alone
#
# The rails' ends at the block edge are pins in the database as well. The chip
# must not connect there, so those shapes are left out of the supply pins.
set source [open $full]
set target [open $::env(OUTPUT) w]
set in_obs 0
set in_supply 0
set skip 0
set dropped 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set bterm [$block findBTerm $pin]
        set in_supply [expr {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}}]
    }
    if {$in_supply} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer ne $supply_layer}]
        } elseif {[regexp {^\s*END} $line]} {
            set skip 0
            set in_supply [expr {![regexp {^\s*END\s+\S+} $line]}]
        } elseif {$skip} {
            incr dropped
        }
        if {!$skip} {
            puts $target $line
        }
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq $supply_layer}]
        if {$skip} {
            puts $target $line
            puts $target [join $bands "\n"]
            continue
        }
    }
    if {!$skip} {
        puts $target $line
    }
}
close $source
close $target
file delete $full
puts "handoff: wrote [file tail $::env(OUTPUT)] with [llength $bands] obstruction bands on $supply_layer, $dropped supply shapes left out"
