# Timing views of one corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $corner]

# Read cells first, since the first library sets the units
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
    read_liberty $lib
}
