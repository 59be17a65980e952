# Jammer detailed route

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Route Metal1 to Metal5
set reports [file rootname $::env(OUTPUT)]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc ${reports}_drc.rpt
check_antennas -report_file ${reports}_antenna.rpt

# Count what the router left
set report [open ${reports}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "[current_design] detailed route: $violations violations"

write_db $::env(OUTPUT)
