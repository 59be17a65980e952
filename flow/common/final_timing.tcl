# Final timing

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl

# Read each corner's SPEF, then the constraints
#
# The port delays take their reference register from the clock arrivals at
# the moment they are read, so the wires come first.
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_stage "final" $::env(SPEF_PREFIX)
