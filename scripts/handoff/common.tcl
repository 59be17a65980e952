# Hand-off helpers

proc fail {message} {
    puts "handoff: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Count the drivers left without parasitics, and fail on any
#
# An input port or a cell output that drives no pin has no wire, so the
# extraction writes no net for it and the timer counts it as an unannotated
# driver. The open outputs of the spare cells of release 2.1 are such
# drivers. Those are named and set apart, and any other driver without full
# parasitics fails.
proc check_annotation {label} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "cannot read the annotation report: $annotation"
    }
    puts "handoff: $label: $unannotated drivers without parasitics, $partial in part"
    if {$unannotated == 0 && $partial == 0} {
        return
    }
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set unloaded {}
    set open_outputs {}
    set others {}
    set section ""
    foreach line [split $listing "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "part"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        set port [get_ports -quiet $name]
        set pin [expr {$port eq "" ? [get_pins -quiet $name] : ""}]
        set loads {}
        set input [expr {$port ne "" && [get_property $port direction] eq "input"}]
        set output [expr {$pin ne "" && [get_property $pin direction] eq "output"}]
        if {$input} {
            set net [get_nets -quiet $name]
            if {$net ne ""} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            }
        } elseif {$output} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
        }
        if {$section eq "none" && $input && [llength $loads] == 0} {
            lappend unloaded $name
        } elseif {$section eq "none" && $output && [llength $loads] == 0} {
            lappend open_outputs $name
        } else {
            lappend others $name
        }
    }
    set read [expr {[llength $unloaded] + [llength $open_outputs] + [llength $others]}]
    if {$read != $unannotated + $partial} {
        fail "read $read names from the annotation report of [expr {$unannotated + $partial}] drivers"
    }
    if {[llength $unloaded]} {
        puts "handoff: $label: [llength $unloaded] input ports drive no pin and have no wire: [lsort -dictionary $unloaded]"
    }
    if {[llength $open_outputs]} {
        puts "handoff: $label: [llength $open_outputs] cell outputs drive no pin and have no wire, such as\
            [lrange [lsort -dictionary $open_outputs] 0 3]"
    }
    if {[llength $others]} {
        puts "handoff: $label: not fully annotated: [lrange $others 0 9]"
        fail "$label: [llength $others] drivers are not fully annotated"
    }
}

# Corner names as the kit's views give them
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Worst setup and hold slack at each port with a constrained path, in ns
#
# Each port also gets the shortest period among the clocks that end its
# paths. Clock sources are left out, since their paths are clock paths.
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set figures {}
        set period ""
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                set clock [get_property $path endpoint_clock]
                if {$clock ne ""} {
                    set clock_period [get_property $clock period]
                    if {$period eq "" || $clock_period < $period} {
                        set period $clock_period
                    }
                }
            }
            lappend figures $worst
        }
        if {$period ne ""} {
            dict set slacks $name [list {*}$figures $period]
        }
    }
    return $slacks
}

proc write_slacks {slacks path} {
    set stream [open $path w]
    dict for {name figures} $slacks {
        puts $stream [list $name {*}$figures]
    }
    close $stream
}

proc read_slacks {path} {
    set stream [open [need $path]]
    set slacks {}
    foreach line [split [string trim [read $stream]] "\n"] {
        if {[llength $line] != 4} {
            fail "cannot parse '$line' in $path"
        }
        dict set slacks [lindex $line 0] [lrange $line 1 3]
    }
    close $stream
    return $slacks
}

# Compare two sets of port slacks against a share of each port's clock period
#
# Prints the largest difference and returns the number of failures. A port or
# side that one set times and the other does not is a failure.
proc compare_slacks {label reference candidate share} {
    set failures 0
    set largest 0.0
    set signed 0.0
    set largest_port none
    dict for {name figures} $reference {
        if {![dict exists $candidate $name]} {
            puts "handoff: $label: $name is timed in one view only"
            incr failures
            continue
        }
        set limit [expr {$share * [lindex $figures 2]}]
        foreach side {setup hold} want [lrange $figures 0 1] have [lrange [dict get $candidate $name] 0 1] {
            if {($want eq "") != ($have eq "")} {
                puts "handoff: $label: $name $side is timed in one view only"
                incr failures
                continue
            }
            if {$want eq ""} {
                continue
            }
            set difference [expr {abs($have - $want)}]
            if {$difference > $largest} {
                set largest $difference
                set signed [expr {$have - $want}]
                set largest_port "$name $side"
            }
            if {$difference > $limit} {
                puts [format "handoff: %s: %s %s differs by %.3f ns (%.3f against %.3f), limit %.3f ns" \
                    $label $name $side $difference $have $want $limit]
                incr failures
            }
        }
    }
    foreach name [dict keys $candidate] {
        if {![dict exists $reference $name]} {
            puts "handoff: $label: $name is timed in one view only"
            incr failures
        }
    }
    puts [format "handoff: %s: %d ports, largest difference %+.3f ns at %s" \
        $label [dict size $reference] $signed $largest_port]
    return $failures
}
