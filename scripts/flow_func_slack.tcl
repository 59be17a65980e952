# The flow's final slack with the scan controls held as in mode func
#
# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair, and its final report then times scan_en at the functional period.
# Sign-off's func mode holds both at 0. This script reads the final database
# as the final timing stage does, holds them at 0, and prints the worst setup
# and hold path at each corner, for a side-by-side reading with sign-off.
# It takes the final timing stage's environment (INPUT, SPEF_PREFIX, SDC,
# MACRO_LEFS, MACRO_LIBS, CORNERS).

source flow/common/final_timing.tcl
foreach name {scan_en scan_mode} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set_case_analysis 0 $port
    }
}
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "func slack: FAIL no $delay path at $corner"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "func slack: %s %s %.3f ns from %s to %s" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
