# Lane global placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Place for timing at a density a little above the 58% target
#
# With PLACE_REPAIR=0 the placer times the netlist but keeps none of the
# buffers and sizes that it tries on the way. The 2.3 lane placed so kept
# 46,545 um2 of them (7.7% of its cells), which the repair stage's own
# buffering and sizing then partly took out again.
set place_options {}
if {[info exists ::env(PLACE_REPAIR)] && $::env(PLACE_REPAIR) == 0} {
    lappend place_options -keep_resize_below_overflow 0
}
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1 {*}$place_options
report_design_area
write_db $::env(OUTPUT)
