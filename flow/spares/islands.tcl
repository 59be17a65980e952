# Spare cell islands

# Cells of one island, in two rows
#
# Both flops are the scan flop with reset that the design uses. Their clock,
# reset, data and scan pins are tied low, so they sit in reset with Q low and
# stay off the scan chains.
set island_rows {
    {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_a21oi_1 sg13g2_o21ai_1
     sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1}
    {sg13g2_sdfrbpq_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo sg13g2_tielo
     sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
}

# Loads of one tie cell
set tie_loads 8

# Names of spare cells and their tie nets
proc spare_name {island index master} {
    return [format "spare_%s_%02d_%s" $island $index [string map {sg13g2_ ""} $master]]
}

# Width of an island's widest row, in database units
proc island_width {} {
    set db [ord::get_db]
    set widest 0
    foreach row $::island_rows {
        set width 0
        foreach master $row {
            incr width [[$db findMaster $master] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# Row of the block that holds a point, or NULL
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} {
            return $row
        }
    }
    return NULL
}

# Whether a box overlaps a placed instance, a macro halo or a hard blockage
proc box_taken {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set halo 0
        if {[[$inst getMaster] isBlock]} {
            set halo [expr {round(7.56 * [$block getDbUnitsPerMicron])}]
        }
        if {[$box xMin] - $halo < $x1 && [$box xMax] + $halo > $x0 && [$box yMin] - $halo < $y1 && [$box yMax] + $halo > $y0} {
            return "cell [$inst getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return "blockage at [$box xMin] [$box yMin]"
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                return "fence [$region getName]"
            }
        }
    }
    return ""
}

# Place one island with its lower left corner on the site grid nearest a point
#
# Stops when the snapped corner is more than a row or ten sites from the
# point, when a cell would stand outside a row, or when the island overlaps a
# cell, a macro's halo, a hard blockage or a fence.
proc place_island {island x_um y_um} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_origin_x [lindex [$row getOrigin] 0]
    set row_origin_y [lindex [$row getOrigin] 1]
    set x_want [expr {round($x_um * $dbu)}]
    set y_want [expr {round($y_um * $dbu)}]
    set x [expr {$row_origin_x + round(double($x_want - $row_origin_x) / $site_width) * $site_width}]
    set y [expr {$row_origin_y + round(double($y_want - $row_origin_y) / $row_height) * $row_height}]
    if {abs($x - $x_want) > 10 * $site_width || abs($y - $y_want) > $row_height} {
        error [format "island %s: corner %.2f, %.2f um is off its grid point %.2f, %.2f um" \
            $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $x_um $y_um]
    }
    set width [island_width]
    set height [expr {[llength $::island_rows] * $row_height}]
    set taken [box_taken $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$taken ne ""} {
        error [format "island %s at %.2f, %.2f um lands on %s" $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $taken]
    }

    # Place the cells row by row, flipping every other row
    set cells {}
    set index 0
    set row_y $y
    foreach row_masters $::island_rows {
        if {[row_at $x $row_y] eq "NULL" || [row_at [expr {$x + $width - 1}] $row_y] eq "NULL"} {
            error [format "island %s: no row under %.2f, %.2f um" $island [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
        }
        set orient [[row_at $x $row_y] getOrient]
        set cell_x $x
        foreach master_name $row_masters {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master [spare_name $island $index $master_name]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr cell_x [$master getWidth]
            incr index
        }
        incr row_y $row_height
    }

    # Tie every input low, at most tie_loads inputs to a tie cell
    set ties {}
    set inputs {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            lappend ties $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $::tie_loads} {
        error "island $island: [llength $inputs] inputs for [llength $ties] tie cells"
    }
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie_index * $::tie_loads}] [expr {($tie_index + 1) * $::tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie_index
    }

    # Keep repair and resizing off the island
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    puts [format "spares: island %s at %.2f, %.2f um, %.2f x %.2f um, %d cells, %d inputs tied, %.1f um2" \
        $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$width / double($dbu)}] \
        [expr {$height / double($dbu)}] [llength $cells] [llength $inputs] $area]
    return [list $cells $area]
}

# Place islands at a list of named points and print their totals
proc place_islands {points} {
    set count 0
    set cells 0
    set area 0.0
    foreach {island x y} $points {
        lassign [place_island $island $x $y] placed island_area
        incr count
        incr cells [llength $placed]
        set area [expr {$area + $island_area}]
    }
    puts [format "spares: %d islands, %d cells, %.1f um2" $count $cells $area]
    return $area
}

# Spare cells found by name and counted by master
proc count_spares {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

# Boxes of the islands, found by the names of their cells, in database units
proc island_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(.+)_\d\d_} [$inst getName] -> island]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x0 y0 x1 y1
            dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Hold back tracks around every island from the global route
#
# A metal fix wires spare cells to logic within a few gcells of the island,
# so part of each fix layer is kept free there.
proc reserve_island_room {margin_um adjustments} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set margin [expr {round($margin_um * $dbu)}]
    set count 0
    dict for {island box} [island_boxes] {
        lassign $box x0 y0 x1 y1
        set region [list [expr {max($x0 - $margin, [$die xMin]) / double($dbu)}] \
            [expr {max($y0 - $margin, [$die yMin]) / double($dbu)}] \
            [expr {min($x1 + $margin, [$die xMax]) / double($dbu)}] \
            [expr {min($y1 + $margin, [$die yMax]) / double($dbu)}]]
        dict for {layer adjustment} $adjustments {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        }
        incr count
    }
    if {$count == 0} {
        error "no spare cell island to reserve room for"
    }
    puts "spares: tracks held back within $margin_um um of $count islands: $adjustments"
}

# Bring every register within the islands' reach
#
# A fix wires a spare cell to a register, so every register of the level has
# to stand within the reach of some island's middle. The grid of islands
# leaves a few points in the channels beside the banks farther away than
# that. A register that global placement put beyond reach_um is moved to the
# nearest point, on a 2 um grid within 100 um, that lies within it and off
# every block and hard placement blockage; the next legalization puts it on a
# site. Returns the number of registers moved.
proc pull_registers_within {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set middles {}
    dict for {island box} [island_boxes] {
        lassign $box x0 y0 x1 y1
        lappend middles [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
    }
    if {![llength $middles]} {
        error "no spare cell island to measure the reach from"
    }
    # Obstacles: blocks and hard placement blockages, with 2 um around them;
    # the soft blockages over the channels beside the banks keep few cells out
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[nearest_island $middles $cx $cy] <= $reach_um} {
            continue
        }
        set half_w [expr {[$master getWidth] / 2.0 / $dbu}]
        set half_h [expr {[$master getHeight] / 2.0 / $dbu}]
        # Widen the search only where the nearer window has no free point: a
        # register that global placement leaves over a bank has none within
        # 100 um
        set best {}
        set best_distance inf
        foreach window {100.0 200.0 300.0} {
            if {$best ne ""} {
                break
            }
            for {set dx -$window} {$dx <= $window} {set dx [expr {$dx + 2.0}]} {
                for {set dy -$window} {$dy <= $window} {set dy [expr {$dy + 2.0}]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$distance >= $best_distance} {
                        continue
                    }
                    set x [expr {$cx + $dx}]
                    set y [expr {$cy + $dy}]
                    if {[nearest_island $middles $x $y] > $reach_um} {
                        continue
                    }
                    set x0 [expr {round(($x - $half_w - 2.0) * $dbu)}]
                    set y0 [expr {round(($y - $half_h - 2.0) * $dbu)}]
                    set x1 [expr {round(($x + $half_w + 2.0) * $dbu)}]
                    set y1 [expr {round(($y + $half_h + 2.0) * $dbu)}]
                    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
                        continue
                    }
                    set free 1
                    foreach obstacle $obstacles {
                        lassign $obstacle ox0 oy0 ox1 oy1
                        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq ""} {
            error [format "no free point within %s um of an island near %s at %.2f, %.2f um, %.1f um from the nearest island" \
                $reach_um [$inst getName] $cx $cy [nearest_island $middles $cx $cy]]
        }
        lassign $best x y
        $inst setLocation [expr {round(($x - $half_w) * $dbu)}] [expr {round(($y - $half_h) * $dbu)}]
        puts [format "spares: %s moved %.1f um from %.2f, %.2f um to within %.0f um of an island" \
            [$inst getName] $best_distance $cx $cy $reach_um]
        incr moved
    }
    puts "spares: $moved registers moved within $reach_um um of an island"
    return $moved
}

# Distance from a point to the nearest of a flat list of island middles
proc nearest_island {middles x y} {
    set nearest inf
    foreach {mx my} $middles {
        set nearest [expr {min($nearest, hypot($x - $mx, $y - $my))}]
    }
    return $nearest
}
