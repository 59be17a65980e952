# Placed design check

set failures {}

# Read the views and the placed design
source flow/common/kit.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
puts "check: $::env(LEVEL) from $::env(DEF), [llength [$block getInsts]] instances"

# Read the constraints and keep what they say of names that match nothing
with_output_to_variable sdc_text { read_sdc $::env(SDC) }
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_text]
puts "check: [llength $unmatched] constraints match nothing"
foreach line [lrange $unmatched 0 9] {
    puts "  $line"
}
if {[llength $unmatched]} {
    lappend failures "constraints that match nothing"
}

# Find unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set open_ends 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> open_ends
puts "check: $open_ends unconstrained endpoints"
if {$open_ends} {
    puts [join [lrange [split [string trim $setup_text] "\n"] 0 10] "\n"]
    lappend failures "unconstrained endpoints"
}

# Check macros against the die and each other
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
set macros [lmap entry $macros { lindex $entry 0 }]
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        puts "  macro $name is not fixed ([$inst getPlacementStatus])"
        incr bad_macros
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "  macro $name lies outside the die"
        incr bad_macros
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "  macro $name is turned to [$inst getOrient]"
        incr bad_macros
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[string compare $name [$other getName]] >= 0} {
            continue
        }
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "  macro $name overlaps [$other getName]"
            incr bad_macros
        }
    }
}
puts "check: [llength $macros] macros, $bad_macros faults"
if {$bad_macros} {
    lappend failures "illegal macros"
}

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$loose < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
            incr loose
        }
    }
}
puts "check: $loose supply pins unconnected"
if {$loose} {
    lappend failures "unconnected supply pins"
}

# Check that each supply net is one piece
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "  supply net [$net getName]: $message"
        lappend failures "supply net [$net getName] ([string trim $message])"
    } else {
        puts "check: supply net [$net getName] is connected"
    }
}

# Check that every cell stands legally
if {[catch {check_placement -verbose} message]} {
    puts "  $message"
    lappend failures "illegal placement"
} else {
    puts "check: placement is legal"
}

if {[llength $failures]} {
    puts "check: FAILED: [join $failures {, }]"
    exit 1
}
puts "check: passed"
