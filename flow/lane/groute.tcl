# Lane global route

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Keep signals on Metal2 to Metal4 and leave Metal5 to the grid
set_routing_layers -signal Metal2-Metal4

# Reserve room on the lower layers
#
# Metal2 is kept two thirds free for the cells' pin access. Metal3 and
# Metal4 carry the long wires, since the lane has no signal layer above them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file [file rootname $::env(OUTPUT)]_antenna.rpt
check_placement

estimate_parasitics -global_routing
report_stage "global route"
write_db $::env(OUTPUT)
