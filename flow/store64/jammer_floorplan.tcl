# Jammer floorplan, release 2.0

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design jammer
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Find the lanes and banks by their masters, in index order
proc macros_of {master_name key} {
    set keyed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp "${key}\\D*(\\d+)" [$inst getName] -> index
            lappend keyed [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
set lanes [macros_of lane lane]

# Find the bank master by query
#
# Every bank is a block of one master other than the lane, so the rows,
# strips, fences and grid alignment below follow from that master's size.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "lane"} {
        lappend bank_masters [$master getName]
    }
}
set bank_masters [lsort -unique $bank_masters]
if {[llength $bank_masters] != 1} {
    error "expected one bank master, found [llength $bank_masters]: $bank_masters"
}
set banks [macros_of [lindex $bank_masters 0] bank]
if {[llength $lanes] != 4 || [llength $banks] != 8} {
    error "expected 4 lanes and 8 banks, found [llength $lanes] and [llength $banks]"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
puts [format "jammer banks: 8 of %s, %.2f x %.2f um" [$bank_master getName] $bank_width $bank_height]

# Take the frozen outline
#
# Four lanes stand in a row at a pitch of 850.08 um, which leaves 19.68 um
# channels between them, with margins of 40.32 um at the west and east edges.
# The height is two thirds of the width in whole 3.78 um rows.
set site_width 0.48
set row_height 3.78
set die_width 3461.28
set die_height 2305.80
set lane_pitch 850.08
set margin 40.32
puts [format "jammer outline: %.2f x %.2f um fixed, lanes at a pitch of %.2f um from x = %.2f um" \
    $die_width $die_height $lane_pitch $margin]

# Stop on a lane that the outline was not drawn for
#
# The top's outline follows from the lane's frozen one, so a lane of another
# size stops the stage, and the outline is never moved to suit it.
if {abs($lane_width - 830.40) > 0.001 || abs($lane_height - 1073.52) > 0.001} {
    puts [format "jammer outline: STOP the lane abstract is %.2f x %.2f um, not the frozen 830.40 x 1073.52 um" \
        $lane_width $lane_height]
    error "the lane abstract does not match the frozen outline"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $flow_dir/common/tracks.tcl
suppress_message PPL 70

# Route signals up to Metal5
set_routing_layers -signal Metal2-Metal5

# Stack the strips from south to north
#
# The port strip holds seven rows of cells (26.46 um) below the lanes' halo of
# two rows (7.56 um). The north strip is at least ten rows (37.8 um). The
# height that the lanes and both bank rows leave is shared evenly, in whole
# rows, between the lane-side strip and the crossbar strip. Rows stop 10 um
# short of the sides of every lane and bank, and two rows short of their other
# edges.
set halo_x 10.0
set halo_y [expr {2 * $row_height}]
set port_strip [expr {7 * $row_height}]
set north_strip [expr {10 * $row_height}]
set lane_y [expr {$port_strip + $halo_y}]
set lane_top [expr {$lane_y + $lane_height}]
set free_height [expr {$die_height - $north_strip - $lane_top - 2 * $bank_height}]
set lane_side_strip [expr {floor($free_height / 2.0 / $row_height) * $row_height}]
set crossbar_strip [expr {$free_height - $lane_side_strip}]
set lower_bank_y [expr {$lane_top + $lane_side_strip}]
set upper_bank_y [expr {$lower_bank_y + $bank_height + $crossbar_strip}]

# Put each bank row's pin edge 1.5 um past a line of the router's grid
#
# Global route counts tracks in gcells of 7.2 um from the die's origin. A
# gcell that a bank covers all but a sliver of keeps five or six Metal2
# tracks, which the bank's own pins nearly fill. With the pin edge 1.5 um past
# a grid line, the gcell along the pins lies mostly outside the bank.
set gcell 7.2
set pin_inset 1.5
set lower_bank_y [expr {ceil(($lower_bank_y + $bank_height) / $gcell) * $gcell + $pin_inset - $bank_height}]
set upper_bank_y [expr {floor($upper_bank_y / $gcell) * $gcell - $pin_inset}]
set lane_side_strip [expr {$lower_bank_y - $lane_top}]
set crossbar_strip [expr {$upper_bank_y - $lower_bank_y - $bank_height}]
set north_strip [expr {$die_height - $upper_bank_y - $bank_height}]
puts [format "jammer strips: port %.2f, lanes %.2f-%.2f, lane side %.2f, lower banks at %.2f, crossbar %.2f, upper banks at %.2f, north %.2f um" \
    $port_strip $lane_y $lane_top $lane_side_strip $lower_bank_y $crossbar_strip $upper_bank_y $north_strip]

# Place the lanes in a row, lane 0 at the west
set index 0
foreach lane $lanes {
    set x [expr {$margin + $index * $lane_pitch}]
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    incr index
}

# Place bank b in column b mod 4, centred above lane b mod 4 on whole sites
#
# The banks' pins lie on their south edge. The lower row is mirrored about
# the x axis so that its pins face north, and the upper row is left unturned.
set bank_offset [expr {round(($lane_width - $bank_width) / 2.0 / $site_width) * $site_width}]
foreach bank $banks {
    regexp {bank\D*(\d+)} [$bank getName] -> number
    set column [expr {$number % 4}]
    set x [expr {$margin + $column * $lane_pitch + $bank_offset}]
    if {$number < 4} {
        place_macro -macro_name [$bank getName] -location [list $x $lower_bank_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$bank getName] -location [list $x $upper_bank_y] -orientation R0 -exact
    }
    $bank setPlacementStatus FIRM
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Stop on a netlist whose cells the strips cannot hold at the placement density
set highest_density 0.6
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area [scan_swapped_area]
puts [format "jammer rows: %.0f um2, cell area %.0f um2 with scan flops, %.1f%% of the rows" \
    $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
if {$cell_area > $highest_density * $row_area} {
    puts [format "jammer outline: STOP the cells need more than %.0f%% of the rows" [expr {100 * $highest_density}]]
    error "the netlist needs a larger outline than the frozen 3461.28 x 2305.80 um"
}

# Keep the channels between lanes empty
for {set channel 0} {$channel < 3} {incr channel} {
    set west [expr {$margin + $channel * $lane_pitch + $lane_width}]
    set east [expr {$margin + ($channel + 1) * $lane_pitch}]
    create_blockage -region [list $west [expr {$lane_y - $halo_y}] $east [expr {$lane_top + $halo_y}]]
}

# Leave the channels beside the banks to buffers
#
# The placer would otherwise fill them with logic and choke the routes from
# the crossbar strip to the lanes, so only repair may use them.
foreach row_y [list $lower_bank_y $upper_bank_y] {
    set edges [list 0.0]
    for {set column 0} {$column < 4} {incr column} {
        set west [expr {$margin + $column * $lane_pitch + $bank_offset}]
        lappend edges $west [expr {$west + $bank_width}]
    }
    lappend edges $die_width
    foreach {west east} $edges {
        create_blockage -soft -region [list $west $row_y $east [expr {$row_y + $bank_height}]]
    }
}

# Fence each bank's own registers against its pins
#
# The bank's clock-to-data time leaves little of the cycle, so its output
# register and the request holding registers must sit beside its pins. Each
# bank gets a fence of sixteen rows (60.48 um) across its width on the
# crossbar side, holding the cells of its slice of the store port.
set fence_depth [expr {16 * $row_height}]
foreach bank $banks {
    regexp {bank\D*(\d+)} [$bank getName] -> number
    set box [$bank getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$number < 4} {
        set south [expr {[$box yMax] / double($dbu)}]
    } else {
        set south [expr {[$box yMin] / double($dbu) - $fence_depth}]
    }
    set region [odb::dbRegion_create [ord::get_db_block] "bank${number}_fence"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($south + $fence_depth) * $dbu)}]
    set group [odb::dbGroup_create $region "bank${number}_slice"]
    set prefix "u_store_port.g_bank\[$number\]."
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no cells match $prefix"
    }
    puts [format "jammer fences: bank %d slice of %d cells in %.2f-%.2f x %.2f-%.2f um" \
        $number $members $west $east $south [expr {$south + $fence_depth}]]
}

# Fence the last gates of each lane's return bus at the mouth of its channel
#
# The return bus to a lane is an OR over all eight banks, so the placer would
# put every lane's OR near the middle of the crossbar strip, and all four
# buses would crowd the middle channel. The gates that drive a lane's st_rsp
# pins are held in sixteen rows across the top of a channel of their own, and
# the rest of each OR is left free. Lanes 0 and 1 take the channel west of
# their bank, lanes 2 and 3 the one east of it, and the middle channel is
# left to the register bus and the clock trunk.
proc return_gates {lane} {
    set gates {}
    foreach iterm [$lane getITerms] {
        if {![string match st_rsp_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                error "[$iterm getName] has no driver"
            }
            lappend gates $driver
            if {![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $gates]
}

set return_depth [expr {16 * $row_height}]
set return_south [expr {ceil(($lower_bank_y + $bank_height + $halo_y) / $row_height) * $row_height}]
set index 0
foreach lane $lanes {
    set channel [expr {$index < 2 ? $index : $index + 1}]
    set west [expr {$channel == 0 ? 0.0 : $margin + ($channel - 1) * $lane_pitch + $bank_offset + $bank_width}]
    set east [expr {$channel == 4 ? $die_width : $margin + $channel * $lane_pitch + $bank_offset}]
    set region [odb::dbRegion_create [ord::get_db_block] "return${index}_fence"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($return_south * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($return_south + $return_depth) * $dbu)}]
    set group [odb::dbGroup_create $region "return${index}_gates"]
    set gates [return_gates $lane]
    foreach gate $gates {
        $group addInst $gate
    }
    puts [format "jammer fences: lane %d return gates, %d cells in %.2f-%.2f x %.2f-%.2f um" \
        $index [llength $gates] $west $east $return_south [expr {$return_south + $return_depth}]]
    incr index
}

# Put every released pin back in its place
#
# The released top's DEF (RELEASED_DEF) gives each pin's layer, shape and
# place. Those pins are placed again exactly, so the south pin order and
# every released north pin stay as a chip floorplan made for 1.x expects.
proc released_pins {def} {
    set in [open $def r]
    set pins {}
    set name ""
    set inside 0
    while {[gets $in line] >= 0} {
        if {[regexp {^PINS\s} $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
            set layer ""
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        }
        if {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {$orient ne "N" && $orient ne "S"} {
                error "pin $name in $def has orientation $orient"
            }
            lappend pins [list $name {*}$shape $x $y]
        }
    }
    close $in
    if {!$inside || [llength $pins] == 0} {
        error "no pins found in $def"
    }
    return $pins
}

set released {}
foreach pin [released_pins $::env(RELEASED_DEF)] {
    lassign $pin name layer x1 y1 x2 y2 x y
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        if {[string match {VDD*} $name] || [string match {VSS*} $name]} {
            continue
        }
        error "released pin $name has no port in this netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]] -force_to_die_boundary
    dict set released $name [list $layer $x1 $y1 $x2 $y2 $x $y]
}
puts "jammer pins: [dict size $released] released pins placed as in $::env(RELEASED_DEF)"

# Place each new bit of a bus beside that bus's highest released bit
#
# The released north pins stand 1.92 um apart, so a new bit goes half that
# pitch east of its neighbour, on the same layer and with the same shape.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $released $name]} {
        continue
    }
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit] || ![dict exists $released "${base}\[[expr {$bit - 1}]\]"]} {
        error "new port $name is no next bit of a released bus"
    }
    lassign [dict get $released "${base}\[[expr {$bit - 1}]\]"] layer x1 y1 x2 y2 x y
    set half_pitch 0.96
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu) + $half_pitch}] [expr {$y / double($dbu)}]] \
        -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]] -force_to_die_boundary
    puts [format "jammer pins: new pin %s at x = %.2f um beside %s" $name [expr {$x / double($dbu) + $half_pitch}] "${base}\[[expr {$bit - 1}]\]"]
}

# Stop on a port that neither edge list holds
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin list"
    }
}

report_design_area
write_db $::env(OUTPUT)
