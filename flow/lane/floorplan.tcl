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

# Size the outline
#
# The lane is at least 830 um wide, so that a 784.48 um bank and a 65 um
# channel stand above it at a pitch of the lane width plus 20 um. The width is
# rounded up to whole 0.48 um sites (830.40 um). The height holds the cell
# area, with every flip-flop already counted as its scan version, at 58%
# utilization, rounded up to whole 3.78 um rows.
set site_width 0.48
set row_height 3.78
set lane_width [expr {ceil(830.0 / $site_width) * $site_width}]
set utilization 0.58
set cell_area [scan_swapped_area]
set rows [expr {int(ceil($cell_area / $utilization / $lane_width / $row_height))}]
set lane_height [expr {$rows * $row_height}]
puts [format "lane outline: cell area %.0f um2 with scan flops / %.2f / %.2f um = %.2f um, %d rows of %.2f um" \
    $cell_area $utilization $lane_width [expr {$cell_area / $utilization / $lane_width}] $rows $row_height]
puts [format "lane outline: %.2f x %.2f um" $lane_width $lane_height]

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
