# Stand-alone constraints

source [file join [file dirname [info script]] common.tcl]
source flow/common/timing_libs.tcl
source flow/common/settings.tcl

# Load the routed level at this corner
read_db [need $::env(DB)]
set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(SPEF)]
puts "handoff: [current_design] $corner_name, [file tail $::env(SDC)]"

# Write the constraints as the timer holds them
set raw $::env(OUTPUT).raw
write_sdc -digits 6 $raw

# Early and late clock arrival at a reference pin, in ns
proc pin_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Resolve each port delay against its reference pin
#
# The timer takes an input's late arrival and an output's early one for setup,
# and the opposite for hold, so the same sides are added to inputs and taken
# from outputs here. The credit for the clock path that the register and the
# reference pin share is lost on outputs, which makes them a little
# pessimistic.
#
# For a timing view, the driving cells and the exceptions that start at ports
# alone are dropped as well. A view cannot carry a bound that ignores clock
# latency, so the reset pins get recovery and removal arcs against their
# clocks in its place.
set for_view [expr {[info exists ::env(FOR_VIEW)] && $::env(FOR_VIEW)}]
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source [open $raw]
set text [string map [list "\\\n" "\x01"] [read $source]]
close $source
set target [open $::env(OUTPUT) w]
set resolved 0
set dropped 0
set arrivals {}
foreach line [split $text "\n"] {
    set command [string map [list "\x01" " "] $line]
    if {$for_view && ([string match "set_driving_cell *" $command] ||
        ([regexp {^set_(max_delay|false_path) } $command] && [regexp {^[^\[]*-from \[(list )?\[get_ports } $command] &&
         ![regexp {get_(clocks|pins|cells)|-to |-through } $command]))} {
        incr dropped
        continue
    }
    if {[string first "-reference_pin" $command] < 0} {
        puts $target [string map [list "\x01" "\\\n"] $line]
        continue
    }
    if {![regexp $pattern $command -> name value clock middle pin rest] || [string match "*-clock_fall*" $command]} {
        fail "cannot resolve: $command"
    }
    if {![dict exists $arrivals $clock,$pin]} {
        dict set arrivals $clock,$pin [pin_arrival $clock $pin]
    }
    lassign [dict get $arrivals $clock,$pin] early late
    set late_side [string match "* -max *" " $middle $rest "]
    if {!$late_side && ![string match "* -min *" " $middle $rest "]} {
        fail "no -min or -max in: $command"
    }
    if {$name eq "set_input_delay"} {
        set value [expr {$value + ($late_side ? $late : $early)}]
    } else {
        set value [expr {$value - ($late_side ? $early : $late)}]
    }
    puts $target [format "%s %.6f -clock \[get_clocks {%s}\] %s%s" $name $value $clock $middle $rest]
    incr resolved
}
close $target
file delete $raw
dict for {key times} $arrivals {
    lassign [split $key ,] clock pin
    puts [format "handoff: %s reference %s, early %.3f ns, late %.3f ns" $clock $pin {*}$times]
}
puts "handoff: resolved $resolved port delays, dropped $dropped commands, wrote [file tail $::env(OUTPUT)]"

# Keep the port slacks that these constraints give on the routed layout
if {[info exists ::env(SLACKS)]} {
    write_slacks [port_slacks] $::env(SLACKS)
}
