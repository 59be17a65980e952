# Lane floorplan

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pin_order.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design lane
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Take the frozen outline
#
# The outline is fixed at RTL freeze. Its width lets one bank and its channel
# stand above the lane at the top's lane pitch, and its 284 rows hold the
# frozen netlist's cell area at 58% utilization.
set lane_width 830.40
set lane_height 1073.52
set core_area [expr {$lane_width * $lane_height}]

# Stop on a netlist that the outline cannot hold
#
# The cell area counts every flip-flop as its scan version. Above 58.5% of
# the core the netlist needs a larger outline, and the top's floorplan and
# its limits were drawn for this one, so the stage stops and never moves it.
set highest_utilization 58.5
set cell_area [scan_swapped_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "lane outline: %.2f x %.2f um fixed, %.0f um2 of core" $lane_width $lane_height $core_area]
puts [format "lane outline: cell area %.0f um2 with scan flops, %.2f%% of the core" $cell_area $utilization]
if {$utilization > $highest_utilization} {
    puts [format "lane outline: STOP the netlist fills %.2f%% of the fixed outline, more than %.1f%%" \
        $utilization $highest_utilization]
    error "the netlist needs a larger outline than the frozen 830.40 x 1073.52 um"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list 0 0 $lane_width $lane_height]
source $flow_dir/common/tracks.tcl
suppress_message PPL 70

# Route signals up to Metal4 and leave Metal5 to the grid
set_routing_layers -signal Metal2-Metal4

# Place the south pins in the PHY quad order
#
# They are spread evenly over the edge on whole sites. The top puts each of
# its south ports right below the matching lane pin.
set site_width 0.48
set south_pins [phy_quad_order]
set south_pitch [expr {floor($lane_width / ([llength $south_pins] + 1) / $site_width) * $site_width}]
set south_start [expr {round(($lane_width - $south_pitch * ([llength $south_pins] - 1)) / 2.0 / $site_width) * $site_width}]
set index 0
foreach pin $south_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list [expr {$south_start + $index * $south_pitch}] 0] -force_to_die_boundary
    incr index
}
puts [format "lane pins: %d south pins at a pitch of %.2f um" [llength $south_pins] $south_pitch]

# Place the north pins toward the channel
#
# The channel beside the lane's bank column lies east of the bank, so the
# interface groups are packed against the east end of the north edge.
set north_pins [lane_north_order]
set north_pitch [expr {4 * $site_width}]
set north_start [expr {$lane_width - $site_width * 8 - $north_pitch * ([llength $north_pins] - 1)}]
set index 0
foreach pin $north_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list [expr {$north_start + $index * $north_pitch}] $lane_height] -force_to_die_boundary
    incr index
}
puts [format "lane pins: %d north pins at a pitch of %.2f um from x = %.2f um" [llength $north_pins] $north_pitch $north_start]

# Stop on a port that neither edge list holds
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin list"
    }
}

report_design_area
write_db $::env(OUTPUT)
