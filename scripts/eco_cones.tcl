#!/usr/bin/env tclsh
# ECO cone comparison

interp recursionlimit {} 20000

# Read the kit's pin directions and output functions
#
# Each function becomes a proc over the input words, so that a cell is
# evaluated on every pattern at once.
proc read_library {liberty} {
    set input [open $liberty]
    set cell ""
    set pin ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {$cell ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            set ::direction($cell,$pin) $direction
        }
        if {$cell ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            if {[regexp {^I?QN?$} $function]} {
                continue
            }
            set arguments [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
            set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_]\w*} $function {$&}]]
            proc ::function_${cell}_$pin $arguments "expr {($body) & \$::mask}"
            set ::arguments($cell,$pin) $arguments
        }
    }
    close $input
}

# Turn a Verilog name into the database's form, where an escaped name keeps its brackets escaped
proc db_name {token} {
    if {[string index $token 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $token 1 end]]
    }
    return $token
}

# Read a flat gate netlist into arrays under the prefix
proc read_netlist {prefix path} {
    upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver \
        ${prefix}_loads loads ${prefix}_port port
    set input [open $path]
    set text [read $input]
    close $input
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set name_pattern {\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+}
    foreach statement [split $text ";"] {
        regsub {^\s*endmodule\M} $statement {} statement
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^module\M} $statement]} {
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
            foreach name [split $names ","] {
                set name [string trim $name]
                if {$high eq ""} {
                    set port([db_name $name]) $kind
                } else {
                    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                        set port([db_name $name]\[$bit\]) $kind
                    }
                }
            }
            continue
        }
        if {[regexp {^wire\M} $statement]} {
            continue
        }
        if {[regexp {^assign\M} $statement]} {
            error "$path: assign statements are not handled: $statement"
        }
        if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
            error "$path: cannot read the statement: [string range $statement 0 80]"
        }
        set instance [db_name [string trim $instance]]
        set master($instance) $cell
        set pins($instance) {}
        set rest $connections
        while {[regexp {^\s*,?\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)(.*)$} $rest -> pin net rest]} {
            if {$net eq ""} {
                continue
            }
            if {[string index $net 0] eq "\\"} {
                set net "$net "
            }
            if {![regexp "^($name_pattern)\\s*$" $net]} {
                error "$path: cannot read the connection .$pin\($net\) of $instance"
            }
            set net [db_name [string trim $net]]
            lappend pins($instance) $pin $net
            if {![info exists ::direction($cell,$pin)]} {
                error "$path: the library has no pin $pin on $cell"
            }
            if {$::direction($cell,$pin) eq "output"} {
                set driver($net) [list $instance $pin]
            } else {
                lappend loads($net) [list $instance $pin]
            }
        }
        if {[string trim $rest " ,\n\t"] ne ""} {
            error "$path: cannot read the connections of $instance: $rest"
        }
    }
    puts "eco cones: read [array size master] cells and [array size port] port bits from $path"
}

proc is_flop {cell} {
    return [regexp {^sg13g2_s?dfrbpq?_\d+$} $cell]
}

proc is_clock_gate {cell} {
    return [regexp {^sg13g2_s?lgcp_\d+$} $cell]
}

proc is_buffer {cell} {
    return [regexp {^sg13g2_(buf|dlygate)\w*$} $cell]
}

# Random pattern word of a register output, clock gate or input port
#
# A quarter of the bits are set with a probability of one half, and the rest
# of one eighth or seven eighths, so that wide AND and OR terms are exercised.
proc pattern {name} {
    if {![info exists ::patterns($name)]} {
        set word 0
        for {set chunk 0} {$chunk < $::width / 32} {incr chunk} {
            set kind [expr {$chunk * 4 / ($::width / 32)}]
            set bits [random_chunk]
            if {$kind == 1 || $kind == 3} {
                set bits [expr {$bits & [random_chunk] & [random_chunk]}]
            }
            if {$kind == 2} {
                set bits [expr {$bits | [random_chunk] | [random_chunk]}]
            }
            set word [expr {$word | ($bits << (32 * $chunk))}]
        }
        set ::patterns($name) $word
    }
    return $::patterns($name)
}

proc random_chunk {} {
    return [expr {int(rand() * 4294967296.0)}]
}

# Value of a net on every pattern at once
proc net_value {prefix net} {
    upvar #0 ${prefix}_value value ${prefix}_master master ${prefix}_pins pins \
        ${prefix}_driver driver ${prefix}_port port
    if {[info exists value($net)]} {
        return $value($net)
    }
    if {$net eq "1'b0"} {
        return 0
    }
    if {$net eq "1'b1"} {
        return $::mask
    }
    if {[info exists port($net)] && $port($net) eq "input"} {
        return [set value($net) [pattern port:$net]]
    }
    if {![info exists driver($net)]} {
        error "net $net has no driver"
    }
    lassign $driver($net) instance pin
    set cell $master($instance)
    if {[is_flop $cell]} {
        set word [pattern register:$instance]
        if {$pin eq "Q_N"} {
            set word [expr {~$word & $::mask}]
        }
        return [set value($net) $word]
    }
    if {[is_clock_gate $cell]} {
        return [set value($net) [pattern gate:$instance]]
    }
    set words {}
    foreach argument $::arguments($cell,$pin) {
        lappend words [net_value $prefix [dict get $pins($instance) $argument]]
    }
    return [set value($net) [function_${cell}_$pin {*}$words]]
}

# Signature of every endpoint: the inputs of each register and clock gate, and each output port
proc endpoints {prefix} {
    upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_port port ${prefix}_endpoint endpoint
    foreach instance [array names master] {
        set cell $master($instance)
        if {[is_flop $cell] || [is_clock_gate $cell]} {
            set signature {}
            foreach {pin net} $pins($instance) {
                if {$pin ni {SCD SCE} && $::direction($cell,$pin) ne "output"} {
                    dict set signature $pin [net_value $prefix $net]
                }
            }
            set endpoint($instance) $signature
        }
    }
    foreach name [array names port] {
        if {$port($name) eq "output" && ![regexp "^([join $::scan_outputs |])\\\[" $name]} {
            set endpoint(port:$name) [dict create port [net_value $prefix $name]]
        }
    }
}

# Whether a net's cone holds a term that reads constant on every pattern
#
# Such a term, a compare with a 32-bit value say, hides whatever it gates
# from the patterns, so a cone that holds one is never taken as unchanged
# or matched by its word.
proc rare_cone {net} {
    if {[info exists ::rare($net)]} {
        return $::rare($net)
    }
    if {![info exists ::new_driver($net)]} {
        return [set ::rare($net) 0]
    }
    lassign $::new_driver($net) instance pin
    set cell $::new_master($instance)
    if {[is_flop $cell] || [is_clock_gate $cell] || [string match sg13g2_tie* $cell]} {
        return [set ::rare($net) 0]
    }
    set word [net_value new $net]
    set found [expr {$word == 0 || $word == $::mask}]
    foreach {input input_net} $::new_pins($instance) {
        if {!$found && $::direction($cell,$input) ne "output"} {
            set found [rare_cone $input_net]
        }
    }
    return [set ::rare($net) $found]
}

proc same_signature {first second} {
    if {[lsort [dict keys $first]] ne [lsort [dict keys $second]]} {
        return 0
    }
    dict for {pin word} $first {
        if {[dict get $second $pin] != $word} {
            return 0
        }
    }
    return 1
}

# Reference to the source of a net of the new netlist in the routed database
#
# A cone is copied only back to the first net whose function the routed
# database already carries, to a register output, a port or a constant.
proc source_reference {net} {
    if {$net in {1'b0 1'b1}} {
        return [list const [string index $net end]]
    }
    if {[info exists ::new_driver($net)] && [string match sg13g2_tie* $::new_master([lindex $::new_driver($net) 0])]} {
        return [list const [expr {[net_value new $net] == 0 ? 0 : 1}]]
    }
    set word [net_value new $net]
    if {[info exists ::new_port($net)] && $::new_port($net) eq "input"} {
        return [list port $net]
    }
    lassign $::new_driver($net) instance pin
    set cell $::new_master($instance)
    if {[is_flop $cell]} {
        if {[info exists ::routed_master($instance)]} {
            return [list register $instance $pin]
        }
        return [list new [dict get $::new_pins($instance) $pin]]
    }
    if {[is_clock_gate $cell]} {
        if {![info exists ::routed_master($instance)]} {
            error "clock gate $instance is new, which the ECO does not handle"
        }
        return [list gate $instance]
    }
    # A net that reads constant on every pattern is a rare term, such as a
    # compare with a 32-bit value, and is copied rather than matched.
    if {!$::strict && ![rare_cone $net] && [info exists ::reusable($word)]} {
        return [list routed $::reusable($word)]
    }

    # Copy the gate behind any buffers
    while {[is_buffer $cell]} {
        set net [dict get $::new_pins($instance) A]
        lassign $::new_driver($net) instance pin
        set cell $::new_master($instance)
    }
    set copy "eco_[string trim $instance _]"
    set output_net "eco_[string trim $net _]"
    if {![info exists ::copied($copy)]} {
        set ::copied($copy) 1
        lappend ::patch [list add_cell $copy $cell]
        foreach {input input_net} $::new_pins($instance) {
            if {$::direction($cell,$input) eq "output"} {
                if {$input eq $pin} {
                    lappend ::patch [list connect $copy $input [list new $output_net]]
                }
            } else {
                lappend ::patch [list connect $copy $input [source_reference $input_net]]
            }
        }
    }
    return [list new $output_net]
}

lassign $argv new_path routed_path output_path listed_path
if {$output_path eq ""} {
    puts stderr "usage: eco_cones.tcl PATCHED_SYNTH ROUTED_NETLIST PATCH ?LISTED_REGISTERS?"
    exit 2
}

# Read the registers that the patch is known to change, one RTL name a line
set listed {}
if {$listed_path ne ""} {
    set input [open $listed_path]
    foreach line [split [read $input] "\n"] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend listed $line
        }
    }
    close $input
}

# RTL name of a register cell, without its bit index and the synthesis suffix
proc register_base {name} {
    regsub {\$_\w+$} $name {} name
    regsub {(\\\[\d+\\\])+$} $name {} name
    return $name
}

proc is_listed {name} {
    return [expr {[register_base $name] in $::listed}]
}
set scan_outputs [expr {[info exists ::env(SCAN_OUTPUTS)] ? $::env(SCAN_OUTPUTS) : "scan_out"}]
set strict [expr {!([info exists ::env(ECO_REUSE)] && $::env(ECO_REUSE))}]
set width 1024
set mask [expr {(1 << $width) - 1}]
expr {srand(1)}
read_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_netlist new $new_path
read_netlist routed $routed_path

# Compare the endpoints on the same patterns
endpoints new
endpoints routed
set unchanged 0
set changed {}
set added {}
set removed {}
foreach name [lsort [array names new_endpoint]] {
    if {![info exists routed_endpoint($name)]} {
        lappend added $name
    } elseif {[same_signature $routed_endpoint($name) $new_endpoint($name)] && ![is_listed $name]} {
        incr unchanged
    } else {
        lappend changed $name
    }
}
foreach name [lsort [array names routed_endpoint]] {
    if {![info exists new_endpoint($name)]} {
        lappend removed $name
    }
}
puts "eco cones: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed, $unchanged unchanged"
foreach name $changed {
    puts "eco cones: changed $name"
}

# Cross-check the patterns with the listed registers
#
# A change behind a rare term, such as a compare with a 32-bit value, is
# invisible to the patterns, so a listed register is taken as changed even
# where its words agree. A changed register that is not listed stops the run
# once a list is given, since the list or the patch is then wrong.
set unseen 0
foreach name $changed {
    if {[string match port:* $name] || [is_listed $name]} {
        continue
    }
    if {[llength $listed]} {
        puts "eco cones: error: $name changed on the patterns but is not listed"
        incr unseen
    }
}
foreach name $changed {
    if {[is_listed $name] && [same_signature $routed_endpoint($name) $new_endpoint($name)]} {
        puts "eco cones: listed $name is changed behind a term the patterns miss"
    }
}
foreach base $listed {
    if {![llength [lmap name [concat $changed $added] {expr {[register_base $name] eq $base ? $name : [continue]}}]]} {
        puts "eco cones: error: listed register $base is not in the patched netlist"
        incr unseen
    }
}
if {$unseen} {
    exit 1
}

# Nets of the routed database by function, the first of a buffer tree where there is one
foreach net [lsort [array names routed_driver]] {
    set word [net_value routed $net]
    if {$word == 0 || $word == $mask} {
        continue
    }
    set driver_cell $routed_master([lindex $routed_driver($net) 0])
    if {[is_flop $driver_cell] || [is_clock_gate $driver_cell]} {
        continue
    }
    if {![info exists reusable($word)] || ![is_buffer $driver_cell]} {
        if {![info exists reusable($word)] || [is_buffer $routed_master([lindex $routed_driver($reusable($word)) 0])]} {
            set reusable($word) $net
        }
    }
}

# Write the edits
set patch {}
foreach name $removed {
    if {[string match port:* $name]} {
        error "output port [string range $name 5 end] is gone from the new netlist"
    }
    if {![is_flop $routed_master($name)]} {
        error "clock gate $name is gone from the new netlist, which the ECO does not handle"
    }
    lappend patch [list remove_register $name]
}
foreach name $added {
    if {[string match port:* $name]} {
        error "output port [string range $name 5 end] is new, which an ECO may not add"
    }
    if {![is_flop $new_master($name)]} {
        error "clock gate $name is new, which the ECO does not handle"
    }
    lappend patch [list add_register $name $new_master($name)]
    foreach {pin net} $new_pins($name) {
        switch -- $pin {
            Q - Q_N {
                lappend patch [list connect $name $pin [list new $net]]
            }
            CLK {
                lappend patch [list clock $name [source_reference $net]]
            }
            default {
                lappend patch [list connect $name $pin [source_reference $net]]
            }
        }
    }
}
foreach name $changed {
    if {[string match port:* $name]} {
        set port [string range $name 5 end]
        lappend patch [list rewire_port $port [source_reference $port]]
        continue
    }
    dict for {pin word} $new_endpoint($name) {
        set same [expr {[dict get $routed_endpoint($name) $pin] == $word}]
        if {$same && (![is_listed $name] || $pin in {CLK RESET_B})} {
            continue
        }
        if {$pin eq "CLK"} {
            error "$name changed its clock, which the ECO does not handle"
        }
        set saved $::strict
        set ::strict [expr {$::strict || [is_listed $name]}]
        lappend patch [list rewire $name $pin [source_reference [dict get $new_pins($name) $pin]]]
        set ::strict $saved
    }
}
puts "eco cones: [array size copied] gates copied into the routed database"

set output [open $output_path w]
puts $output "# Generated by scripts/eco_cones.tcl from $new_path and $routed_path"
foreach line $patch {
    puts $output $line
}
close $output
puts "eco cones: wrote [llength $patch] edits to $output_path"
