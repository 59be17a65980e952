# Read back a layout abstract

source [file join [file dirname [info script]] common.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set supply_layer $::env(SUPPLY_LAYER)
set supply_only $::env(SUPPLY_ONLY)

# Read the abstract beside the kit's technology
read_lef $platform_dir/lef/sg13g2_tech.lef
if {[catch {read_lef -library [need $::env(LEF)]} message]} {
    fail "[file tail $::env(LEF)]: $message"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    fail "[file tail $::env(LEF)] holds no macro $level"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "handoff: %s: macro %s, %.2f um x %.2f um, %d pins" [file tail $::env(LEF)] $level \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength [$master getMTerms]]]

# Read the pin order written from the routed DEF
set stream [open [need $::env(PINS)]]
gets $stream
set expected {}
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name edge position layer
    dict set expected $name [list $edge $layer]
}
close $stream

# Find each pin's edge and layers in the abstract
set failures 0
set supply_pins {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend shapes $box
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box yMax] == $height} { lappend edges north }
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $width} { lappend edges east }
        }
    }
    set layers [lsort -unique $layers]
    set edges [lsort -unique $edges]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name [lmap box $shapes {
            if {[[$box getTechLayer] getName] ne $supply_layer} continue
            set box
        }]
        if {$layers ne [list $supply_layer] && ($supply_only || $supply_layer ni $layers)} {
            puts "handoff: supply pin $name is on [join $layers {, }], not on $supply_layer alone"
            incr failures
        } elseif {$layers ne [list $supply_layer]} {
            puts "handoff: supply pin $name also has shapes on [join [lsearch -all -inline -not $layers $supply_layer] {, }]"
        }
        continue
    }
    if {![dict exists $expected $name]} {
        puts "handoff: $name is not in the routed pin order"
        incr failures
        continue
    }
    lassign [dict get $expected $name] edge layer
    dict unset expected $name
    if {$layers ne [list $layer] || $edges ne [list $edge]} {
        puts "handoff: $name is on [join $layers {, }] at [join $edges {, }], the layout has it on $layer at $edge"
        incr failures
        continue
    }
    dict incr sides "$edge $layer"
}
dict for {side count} $sides {
    puts "handoff: $count signal pins on the $side edge"
}
if {[dict size $expected]} {
    puts "handoff: [dict size $expected] pins of the layout are missing, [join [lrange [dict keys $expected] 0 4] {, }]"
    incr failures
}
foreach supply {VDD VSS} {
    if {![dict exists $supply_pins $supply]} {
        puts "handoff: no supply pin $supply"
        incr failures
    } else {
        puts "handoff: supply pin $supply: [llength [dict get $supply_pins $supply]] shapes on $supply_layer"
    }
}

# Every routed layer must be obstructed, and no obstruction may cover a supply pin
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructed $layer $box
}
foreach layer $::env(OBS_LAYERS) {
    if {![dict exists $obstructed $layer]} {
        puts "handoff: no obstruction on $layer"
        incr failures
    }
}
puts "handoff: obstructions on [join [lsort [dict keys $obstructed]] {, }]"
if {[dict exists $obstructed $supply_layer]} {
    set covered 0
    foreach box [dict get $obstructed $supply_layer] {
        dict for {supply shapes} $supply_pins {
            foreach shape $shapes {
                if {[$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] &&
                    [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
                    incr covered
                }
            }
        }
    }
    if {$covered} {
        puts "handoff: $covered obstructions on $supply_layer overlap supply pins"
        incr failures
    }
}

if {$failures} {
    fail "[file tail $::env(LEF)] has $failures faults"
}
puts "handoff: PASS [file tail $::env(LEF)]"
