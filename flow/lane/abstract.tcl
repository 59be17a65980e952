# Lane abstract views

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)

# Read this corner's wires, then the constraints, with only this corner's cells loaded
#
# A session with several corners would give every view the slow corner's
# clock to output, which hides hold misses at the top. The constraints name
# no driving cell, because the view would count it into every arc.
source $flow_dir/common/parasitics.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name lane_$corner_name -cell_name lane $::env(OUTPUT_DIR)/lane_$corner_name.lib
puts "lane abstract: wrote lane_$corner_name.lib"

# Write the layout view once, with the slow corner
#
# Metal1 to Metal4 are closed over the lane more than 3 um inside its edges,
# since its own wires fill them. Nearer the edges the view may keep the lane's
# own shapes, so that the top's wires can reach the pins beside them. Metal5
# holds only the supply straps, which are pins, so its obstructions are
# dropped to leave the top room between them.
if {$corner eq "slow"} {
    set edge 3.0
    set full_lef $::env(OUTPUT_DIR)/lane_full.lef
    write_abstract_lef {*}$abstract_options $full_lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inner [format "     RECT  %.3f %.3f %.3f %.3f ;" $edge $edge \
        [expr {[$die xMax] / double($dbu) - $edge}] [expr {[$die yMax] / double($dbu) - $edge}]]
    set source [open $full_lef]
    set target [open $::env(OUTPUT_DIR)/lane.lef w]
    set in_obs 0
    set skip 0
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer ni {Metal1 Metal2 Metal3 Metal4}}]
            if {!$skip} {
                puts $target $line
                puts $target $inner
                continue
            }
        }
        if {!$skip} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $full_lef
    puts "lane abstract: wrote lane.lef"
}
