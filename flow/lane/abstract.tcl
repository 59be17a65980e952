# Lane abstract views

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)

# Read the constraints with only this corner's cells loaded, so that the
# driving cells resolve to this corner too
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name lane_$corner_name -cell_name lane $::env(OUTPUT_DIR)/lane_$corner_name.lib
puts "lane abstract: wrote lane_$corner_name.lib"

# Write the layout view once, with the slow corner
#
# Metal1 to Metal4 are closed over the whole lane, since its own wires will
# fill them after routing. Metal5 holds only the supply straps, which are pins,
# so its blanket obstruction is dropped to leave the top room between them.
if {$corner eq "slow"} {
    set full_lef $::env(OUTPUT_DIR)/lane_full.lef
    write_abstract_lef -bloat_occupied_layers $full_lef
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
            set skip [expr {$layer eq "Metal5"}]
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
