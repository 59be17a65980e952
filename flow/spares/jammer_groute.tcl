# Jammer global route, release 2.1

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl
source $flow_dir/spares/islands.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Leave the output ports' hold to the ECO where PORT_HOLD_AT_ECO is set
#
# Before detailed routing the estimates time the top's deep clock tree up to
# 0.35 ns later than the final extraction does, and with it the register that
# the output budgets refer to, while a lane's outputs leave through a short
# branch. Repaired here, the 2.4 top's ports to the PHY and the trace taps
# ended 0.25 to 0.35 ns above zero at the fast corner of the extraction, for
# 0.1 ns aimed. The ECO times them on the extraction and pads only the ports
# under its floor. Sign-off and the ECO time every output for hold.
if {[info exists ::env(PORT_HOLD_AT_ECO)] && $::env(PORT_HOLD_AT_ECO)} {
    set_false_path -hold -to [all_outputs]
}

# Route signals on Metal2 to Metal5, over the lanes on Metal5 alone
set_routing_layers -signal Metal2-Metal5

# Keep every track of every layer
#
# The taller banks leave the lane-side and crossbar strips 488 um of the
# released 778 um, so their east-west tracks carry the same buses in two
# thirds of the room, and the channels beside the banks are 336 um long. With
# the released adjustments (0.05, 0.1, 0.0 and 0.1 on Metal2 to Metal5) the
# route overflowed over lane 2's pins and at the channels' mouths. The strips
# hold a quarter of their rows in cells, so no track is held back.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Hold back part of Metal2 to Metal4 beside the spare cell islands
#
# The islands stand in the strips, away from the channels beside the banks
# and the lanes' pins where the 2.0 route was full, so the room is taken
# where the strips' few cells leave tracks.
reserve_island_room 20.0 {Metal2 0.4 Metal3 0.4 Metal4 0.4}
global_route -verbose -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
#
# The diodes beside the lanes' pins were placed with the cells, since the
# lane's abstract carries no antenna areas that this repair could see.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file [file rootname $::env(OUTPUT)]_antenna.rpt
check_placement

estimate_parasitics -global_routing
report_stage "global route"
write_db $::env(OUTPUT)
