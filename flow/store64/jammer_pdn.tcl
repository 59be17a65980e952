# Jammer power grid, release 2.0

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)

# Connect cells, lanes and banks to one supply pair
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
#
# Metal1 rails feed the strips of cells. TopMetal1 straps run north over the
# whole die and TopMetal2 straps run east as the block's supply pins, from
# edge to edge so that they can be fed at both ends.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Cross the banks' Metal4 supply pins with Metal5 straps
#
# The banks carry VDD!, VDDARRAY! and VSS! as upright Metal4 pins that the top
# grid would not reach, so a Metal5 grid over each bank joins them and is in
# turn taken up by the TopMetal1 straps.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "lane"} {
        lappend bank_masters [$master getName]
    }
}
set bank_masters [lsort -unique $bank_masters]
if {[llength $bank_masters] != 1} {
    error "expected one bank master, found [llength $bank_masters]: $bank_masters"
}
define_pdn_grid -name bank_grid -macro -cells $bank_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# Land TopMetal1 on the lanes' Metal5 supply pins
define_pdn_grid -name lane_grid -macro -cells lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
