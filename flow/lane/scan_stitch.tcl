# Lane scan stitching

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

read_db $::env(INPUT)

# Stitch two chains on core_clk in a snake through bands of four rows
set flops [scan_flops_by_location core_clk [expr {4 * 3.78}]]
set chain 0
foreach run [split_evenly $flops 2] {
    stitch_chain $run "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
}
check_chains
write_db $::env(OUTPUT)
