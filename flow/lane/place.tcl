# Lane global placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Place for timing at a density a little above the 58% target
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1
report_design_area
write_db $::env(OUTPUT)
