# Timing views by corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} else {
    set corners slow
}
set corner [lindex $corners 0]
set corner_name [dict get $corner_names $corner]

# Find a macro's view of another corner beside its slow view
#
# The kit's SRAM views name the fast corner at -55 C and the cells' at -40 C,
# so the match goes by process and voltage alone.
proc corner_view {lib corner} {
    set voltage [lrange [split [dict get $::corner_names $corner] _] 0 1]
    set pattern [string map [list slow_1p08V_125C "[join $voltage _]_*"] $lib]
    set found [lsort [glob -nocomplain $pattern]]
    if {[llength $found] == 0} {
        error "no $corner view beside $lib"
    }
    return [lindex $found 0]
}

# Read cells first, since the first library sets the units
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set macro_libs [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]]
foreach each $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
    read_liberty {*}$corner_option $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $each].lib
    foreach lib $macro_libs {
        read_liberty {*}$corner_option [corner_view $lib $each]
    }
}
