# Lane clock tree

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Build the tree from the north clock pin
#
# The kit's cells allow a fanout of 8, and the limit binds clock nets as well,
# so no cluster of sinks may be larger.
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Time the ports against the tree
#
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built and is measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_skew > [file rootname $::env(OUTPUT)]_skew.rpt
report_clock_latency >> [file rootname $::env(OUTPUT)]_skew.rpt

# Repair setup and hold at both corners
repair_design
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
check_placement

# Check the scan enable tree
if {[buffer_tree scan_en] > 8} {
    error "scan_en drives more than 8 loads from one net"
}

estimate_parasitics -placement
report_stage "clock tree"
write_db $::env(OUTPUT)
