# Slack of the paths that the lane fix changes

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst slack through one pin or net, as "slack startpoint endpoint"
proc worst {delay corner through} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -through $through]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
        error "changed paths: no slack through [get_full_name $through]"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Read the fix's cut pins and new nets
set points {}
set unit ""
set handle [open $::env(FIX)]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    switch [lindex $words 0] {
        unit {set unit [lindex $words 1]}
        cut {lappend points [list $unit pin [lindex $words 1]]}
        gate {
            foreach word [lrange $words 3 end] {
                lassign [split $word =] pin net
                if {[string match "new_*" $net]} {
                    lappend points [list $unit net $net]
                }
            }
        }
    }
}
close $handle

# Report each point that this database holds
set reported 0
set worst_setup {}
set worst_hold {}
foreach point [lsort -unique $points] {
    lassign $point unit kind name
    if {$kind eq "pin"} {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    } else {
        set object [get_nets -quiet $name]
    }
    if {[llength $object] == 0} {
        continue
    }
    set setup [worst max slow $object]
    set hold [worst min fast $object]
    if {$setup eq "" || $hold eq ""} {
        puts [format "changed path: %-10s %-5s %-28s untimed" $unit $kind $name]
        continue
    }
    incr reported
    puts [format "changed path: %-10s %-5s %-28s setup %+.3f ns at slow, hold %+.3f ns at fast, %s -> %s" \
        $unit $kind $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $setup 2]]
    if {![dict exists $worst_setup $unit] || [lindex $setup 0] < [dict get $worst_setup $unit]} {
        dict set worst_setup $unit [lindex $setup 0]
    }
    if {![dict exists $worst_hold $unit] || [lindex $hold 0] < [dict get $worst_hold $unit]} {
        dict set worst_hold $unit [lindex $hold 0]
    }
}
if {$reported == 0} {
    error "changed paths: no point of the fix is timed in this database"
}
dict for {unit slack} $worst_setup {
    puts [format "changed paths: %s worst setup %+.3f ns at slow, worst hold %+.3f ns at fast" \
        $unit $slack [dict get $worst_hold $unit]]
}
