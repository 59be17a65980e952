# Jammer floorplan, release 2.1

set spares_dir [file dirname [info script]]

# Take the 2.0 top floorplan
#
# The 2.0 floorplan script places the lanes and banks, cuts the rows, sets
# the blockages and fences and puts every released pin back in its place,
# then writes its own database, which is kept beside this stage's.
set output $::env(OUTPUT)
set ::env(OUTPUT) [file rootname $output]_2.0.odb
source [file join [file dirname $spares_dir] store64 jammer_floorplan.tcl]
set ::env(OUTPUT) $output
source $spares_dir/islands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island_half_width [expr {[island_width] / 2.0 / $dbu}]

# Lowest row of a strip that leaves room for an island at its middle
proc middle_row {south north} {
    set ys {}
    foreach row [[ord::get_db_block] getRows] {
        set y [expr {[lindex [$row getOrigin] 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$y >= $south && $y + 2 * 3.78 <= $north} {
            lappend ys $y
        }
    }
    set ys [lsort -real -unique $ys]
    if {[llength $ys] == 0} {
        error [format "no rows between %.2f and %.2f um" $south $north]
    }
    return [lindex $ys [expr {([llength $ys] - 1) / 2}]]
}

# Place the islands in the three strips that hold registers
#
# The lane-side strip holds the descriptor table, counters, lane register
# fan-out and register file and gets ten islands. The crossbar strip gets
# eight between its bank fences, one beside each bank slice. The north strip
# gets eight, beside the APB slave and crossing. The channels beside the
# banks stay free, since the return buses and register bus fill their tracks.
set lane_side_row [middle_row $lane_top $lower_bank_y]
set crossbar_row [middle_row [expr {$lower_bank_y + $bank_height + 16 * $row_height}] [expr {$upper_bank_y - 16 * $row_height}]]
set north_row [middle_row [expr {$upper_bank_y + $bank_height}] $die_height]
set points {}
for {set column 0} {$column < 10} {incr column} {
    lappend points "s${column}" [expr {$die_width * (2 * $column + 1) / 20.0 - $island_half_width}] $lane_side_row
}
for {set column 0} {$column < 8} {incr column} {
    lappend points "x${column}" [expr {$die_width * (2 * $column + 1) / 16.0 - $island_half_width}] $crossbar_row
}
for {set column 0} {$column < 8} {incr column} {
    lappend points "n${column}" [expr {$die_width * (2 * $column + 1) / 16.0 - $island_half_width}] $north_row
}
set spare_area [place_islands $points]

# Fix the revision code's tie cells, each beside a spare high tie
#
# Each bit of the metal revision code is driven by its own low tie in the
# netlist. A high tie stands right beside it with its output open, so that a
# fix moves the bit from one to the other in Metal1 and vias alone. The pairs
# stand in one row of the lane-side strip beside the register file.
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [string match "*u_revision*" [$inst getName]]} {
        lappend named [list [$inst getName] $inst]
    }
}
set revision_ties [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
if {[llength $revision_ties] != 8} {
    error "the netlist holds [llength $revision_ties] tie cells of the revision code, not 8"
}
set revision_x 1296.0
set revision_y [expr {$lane_side_row + 4 * $row_height}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {round($revision_x * $dbu / $site_width) * $site_width}]
set y [expr {round($revision_y * $dbu)}]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set width [expr {8 * (2 * [$high_master getWidth])}]
set taken [box_taken $x $y [expr {$x + $width}] [expr {$y + [$high_master getHeight]}]]
if {$taken ne ""} {
    error "the revision code's ties land on $taken"
}
set row [row_at $x $y]
if {$row eq "NULL"} {
    error [format "no row under the revision code's ties at %.2f, %.2f um" $revision_x $revision_y]
}
set index 0
foreach tie $revision_ties {
    $tie setOrient [$row getOrient]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
    incr x [[$tie getMaster] getWidth]
    set high [odb::dbInst_create $block $high_master [spare_name rev $index sg13g2_tiehi]]
    $high setOrient [$row getOrient]
    $high setLocation $x $y
    $high setPlacementStatus FIRM
    $high setDoNotTouch 1
    incr x [$high_master getWidth]
    puts [format "spares: revision bit %d, %s beside %s" $index [$tie getName] [$high getName]]
    incr index
}
puts [format "spares: revision code ties at %.2f, %.2f um" $revision_x [expr {$y / double($dbu)}]]

# Stop on cells that the rows cannot hold
set cell_area [scan_swapped_area]
puts [format "jammer rows: cell area %.0f um2 with scan flops and %.0f um2 of spares, %.1f%% of the rows" \
    $cell_area $spare_area [expr {100.0 * $cell_area / $row_area}]]
if {$cell_area > $highest_density * $row_area} {
    error "the netlist with its spare cells needs more than [expr {100 * $highest_density}]% of the rows"
}
write_db $::env(OUTPUT)
