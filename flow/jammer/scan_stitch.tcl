# Jammer scan stitching

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

read_db $::env(INPUT)

# Stitch the top's own flops, chains 8 and 9 on core_clk and 10 on apb_clk.
# Chains 0 to 7 are the lanes' own and already reach their ports.
set band [expr {4 * 3.78}]
set core_flops [scan_flops_by_location core_clk $band]
set chain 8
foreach run [split_evenly $core_flops 2] {
    stitch_chain $run "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
}
stitch_chain [scan_flops_by_location apb_clk $band] "scan_in\[10\]" "scan_out\[10\]"

check_chains
write_db $::env(OUTPUT)
