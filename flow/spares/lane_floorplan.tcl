# Lane floorplan, release 2.1

set spares_dir [file dirname [info script]]

# Take the 2.0 lane floorplan
#
# The 2.0 floorplan script reads the released outline, rows, tracks and pins
# and places the thirteenth store address bit, then writes its own database,
# which is kept beside this stage's.
set output $::env(OUTPUT)
set ::env(OUTPUT) [file rootname $output]_2.0.odb
source [file join [file dirname $spares_dir] store64 lane_floorplan.tcl]
set ::env(OUTPUT) $output
source $spares_dir/islands.tcl

# Place sixteen islands on a grid of four by four
#
# Each island stands at the middle of one sixteenth of the core, so no point
# of the core lies farther than half that part's diagonal from an island's
# middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island_half_width [expr {[island_width] / 2.0 / $dbu}]
set island_half_height [expr {[llength $island_rows] * 3.78 / 2.0}]
set points {}
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$lane_width * (2 * $column + 1) / 8.0 - $island_half_width}]
        set y [expr {$lane_height * (2 * $row + 1) / 8.0 - $island_half_height}]
        lappend points "r${row}c${column}" $x $y
    }
}
set spare_area [place_islands $points]
puts [format "spares: farthest core point from an island's middle %.1f um" \
    [expr {hypot($lane_width / 8.0, $lane_height / 8.0)}]]

# Stop on logic and spares above the lane's limit, 62.0% unless a release
# sets its own
set limit 62.0
if {[info exists ::env(UTILIZATION_LIMIT)]} {
    set limit $::env(UTILIZATION_LIMIT)
}
set cell_area [scan_swapped_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "lane outline: cell area %.0f um2 with scan flops and %.0f um2 of spares, %.2f%% of the core (limit %.1f%%)" \
    $cell_area $spare_area $utilization $limit]
if {$utilization > $limit} {
    puts [format "lane outline: STOP the netlist and its spare cells need more than %.1f%% of the fixed core" $limit]
    error "the netlist with its spare cells is fuller than the released floorplan was shown to route"
}
write_db $::env(OUTPUT)
