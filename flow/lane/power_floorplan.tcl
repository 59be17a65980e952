# Lane floorplan of release 1.2, on the released lane floorplan
#
# The released floorplan stage sets the outline, rows, tracks and pins, and
# stops on a netlist above 58.5% of the core, the margin set at RTL freeze
# for that netlist. Release 1.2 keeps that outline and those pins exactly:
# this stage reads the new netlist and takes the die, rows, tracks and placed
# pins from the released floorplan's DEF (FLOORPLAN_DEF), then checks that
# every port has its released pin and prints the new netlist's utilization of
# the core beside the frozen netlist's 57.90%.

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

# Every signal port has its released pin, placed
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin in the released floorplan"
    }
    incr pins
}

set cell_area [scan_swapped_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "lane outline: %.2f x %.2f um from the released floorplan, %d rows, %d pins" \
    $lane_width $lane_height $row_count $pins]
puts [format "lane outline: cell area %.0f um2 with scan flops, %.2f%% of the core (frozen netlist 57.90%%)" \
    $cell_area $utilization]

report_design_area
write_db $::env(OUTPUT)
