# Jammer scan stitching, release 2.0

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

read_db $::env(INPUT)

# End a chain on the last flop that is no synchronizer's first stage
#
# The shared stitcher swaps the last two flops when the last is a first
# stage. In the 2.0 top two first stages of the APB crossing fall last in
# chain 9's order, so the swap alone leaves one at the end.
proc end_off_synchronizers {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match "*stage1*" [[lindex $flops $index] getName]]} {
            set last [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $last]]
        }
    }
    error "every flop of the chain is a synchronizer's first stage"
}

# Stitch the top's own flops, chains 8 and 9 on core_clk and 10 on apb_clk.
# Chains 0 to 7 are the lanes' own and already reach their ports.
set band [expr {4 * 3.78}]
set core_flops [scan_flops_by_location core_clk $band]
set chain 8
foreach run [split_evenly $core_flops 2] {
    stitch_chain [end_off_synchronizers $run] "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
}
stitch_chain [end_off_synchronizers [scan_flops_by_location apb_clk $band]] "scan_in\[10\]" "scan_out\[10\]"

check_chains
write_db $::env(OUTPUT)
