# Lane placement repair

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner and legalize
repair_timing -setup

# Give back area where setup keeps RECOVER_MARGIN ns in hand
#
# The 2.4 lane placed 64.05% of its rows after setup repair, with +0.95 ns of
# setup slack, where the floorplan check allows 64%. Sizing down and
# unbuffering paths with slack to spare takes about 600 um2 back.
if {[info exists ::env(RECOVER_MARGIN)]} {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
}
detailed_placement
check_placement

# Report timing after placement
set reports [file rootname $::env(OUTPUT)]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${reports}_paths.rpt
report_wns > ${reports}_timing.rpt
report_tns >> ${reports}_timing.rpt
report_design_area >> ${reports}_timing.rpt
puts [format "%s placed: worst slack %.3f ns, TNS %.3f ns at the slow corner" [current_design] \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_design_area

write_db $::env(OUTPUT)
write_def ${reports}.def
write_verilog ${reports}.v
