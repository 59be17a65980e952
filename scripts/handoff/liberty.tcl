# Timing view of one corner

source [file join [file dirname [info script]] common.tcl]
source flow/common/timing_libs.tcl
source flow/common/settings.tcl

# Load the routed level with only this corner's views
#
# With several corners loaded every view would get the slow clock to output.
# The constraints name no driving cell, since the view would count it into
# every arc.
read_db [need $::env(DB)]
read_sdc [need $::env(SDC)]
read_spef [need $::env(SPEF)]
set level [current_design]
puts "handoff: $level $corner_name view from [file tail $::env(SDC)] and [file tail $::env(SPEF)]"

# Write the view
write_timing_model -library_name ${level}_$corner_name -cell_name $level $::env(OUTPUT)
puts "handoff: wrote [file tail $::env(OUTPUT)]"

# Keep the port slacks of the layout for the comparison with the view
write_slacks [port_slacks] $::env(SLACKS)
