# Lane scan flop swap

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/scan.tcl

read_db $::env(INPUT)

# Swap the flops before the grid is built
swap_scan_flops
report_design_area
write_db $::env(OUTPUT)
