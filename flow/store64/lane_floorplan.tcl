# Lane floorplan, release 2.0

# The outline, rows, tracks and every released pin come from the released
# lane floorplan's DEF (FLOORPLAN_DEF), as in release 1.2. The one new port,
# the thirteenth store address bit, is placed beside the twelfth. The stage
# stops on a netlist above 62.0% of the fixed core: the 1.2 netlist filled
# 61.22% of it and was placed and routed clean, and a fuller netlist lies
# outside what this floorplan was shown to route.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design lane
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Take the released outline, rows, tracks and pins
#
# The released DEF also lists the released cells and nets, which are not
# this netlist's: a copy without those two sections is read.
proc floorplan_only_def {source target} {
    set in [open $source r]
    set out [open $target w]
    set skip ""
    set dropped {}
    while {[gets $in line] >= 0} {
        if {$skip ne ""} {
            if {[regexp "^\\s*END\\s+$skip\\y" $line]} {
                set skip ""
            }
            continue
        }
        if {[regexp {^\s*(COMPONENTS|NETS)\s} $line -> section]} {
            set skip $section
            lappend dropped $section
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$skip ne ""} {
        error "the released floorplan's DEF ends inside its $skip section"
    }
    return $dropped
}
set floorplan_def [file rootname $::env(OUTPUT)]_released.def
set dropped [floorplan_only_def $::env(FLOORPLAN_DEF) $floorplan_def]
puts "lane outline: released floorplan read without [join $dropped { and }]"
read_def -floorplan_initialize $floorplan_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set lane_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
if {abs($lane_width - 830.40) > 0.001 || abs($lane_height - 1073.52) > 0.001} {
    error [format "the released floorplan gives %.2f x %.2f um, not the frozen 830.40 x 1073.52 um" $lane_width $lane_height]
}
set core_area [expr {$lane_width * $lane_height}]
set row_count [llength [$block getRows]]
if {$row_count == 0} {
    error "the released floorplan gave no rows"
}

# Place each new bit of a bus beside that bus's highest released bit
#
# The released north pins stand 1.92 um apart, so a new bit goes half that
# pitch east of its neighbour, with the neighbour's layer and shape.
set half_pitch 0.96
set pins 0
set new_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        error "new port $name is no bit of a bus"
    }
    set neighbour [$block findBTerm "${base}\[[expr {$bit - 1}]\]"]
    if {$neighbour eq "NULL" || [$neighbour getFirstPinPlacementStatus] eq "NONE"} {
        error "new port $name has no released neighbour"
    }
    set bpin [lindex [$neighbour getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $half_pitch}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]] -force_to_die_boundary
    puts [format "lane pins: new pin %s at x = %.2f um beside %s" $name $x [$neighbour getName]]
    incr new_pins
}

set cell_area [scan_swapped_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "lane outline: %.2f x %.2f um from the released floorplan, %d rows, %d pins" \
    $lane_width $lane_height $row_count $pins]
puts [format "lane outline: %d of those pins new" $new_pins]
puts [format "lane outline: cell area %.0f um2 with scan flops, %.2f%% of the core (1.2 netlist 61.22%%, limit 62.0%%)" \
    $cell_area $utilization]

# Stop on a netlist above the limit
if {$utilization > 62.0} {
    puts "lane outline: STOP the netlist needs more than 62.0% of the fixed core"
    error "the netlist is fuller than the released floorplan was shown to route"
}

report_design_area
write_db $::env(OUTPUT)
