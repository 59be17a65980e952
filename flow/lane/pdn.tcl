# Lane power grid

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
#
# Metal4 straps run north and Metal5 straps run east, both 2.2 um wide on a
# 50.4 um pitch. The Metal5 straps are the lane's supply pins, so the top's
# TopMetal1 straps can land on them wherever they cross.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid lane_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer Metal4 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid lane_grid -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid lane_grid -layers {Metal1 Metal4}
add_pdn_connect -grid lane_grid -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
