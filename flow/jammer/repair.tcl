# Jammer placement repair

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

# Repair setup at the slow corner
repair_timing -setup

# Buffer again every port that the repair left without a buffer
#
# A buffer that the timing-driven placer put on a port counts as the port's
# buffer, and repair_timing may then remove it (core_rst_n lost its own so).
buffer_ports

# Guard the wires that cross a lane's edge with antenna diodes
#
# The lane's abstract carries no antenna areas, so a long wire into a lane
# input, or from a lane output to a gate of the top, can break the antenna
# rule while the check passes. A diode is put beside each lane input and
# beside each gate that a lane drives, and legalized with the rest.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [get_cells -filter "ref_name == lane" *] {
    set lane_inst [[ord::get_db_block] findInst [get_full_name $lane]]
    foreach iterm [$lane_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set guarded {}
        if {[$iterm isInputSignal]} {
            lappend guarded $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $lane_inst} {
                    lappend guarded $load
                }
            }
        }
        foreach pin $guarded {
            set cell [odb::dbInst_create [ord::get_db_block] $diode "antenna_$diodes"]
            [$cell findITerm A] connect $net
            lassign [$pin getAvgXY] found x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr diodes
        }
    }
}
global_connect
puts "jammer antennas: $diodes diodes beside the lanes' pins"

# Legalize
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
