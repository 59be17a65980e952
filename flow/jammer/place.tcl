# Jammer global placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Place for timing around the fixed lanes and banks
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
report_design_area
write_db $::env(OUTPUT)
