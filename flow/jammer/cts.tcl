# Jammer clock tree

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Build both trees from the north pins
#
# The core_clk pin stands right above the middle channel, between bank
# columns 1 and 2, so the tree's first wire runs down that channel to its root
# in the crossbar strip. From there it reaches the banks' clock pins, the
# strips' registers and the four lane clock pins. Each lane pin is a sink with
# the insertion delay of the lane's own tree, which the tree builder reads
# from the lane's timing view, so the lanes are driven that much earlier. The
# kit's cells allow a fanout of 8, which binds the clock nets as well.
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Report where the core_clk tree starts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm core_clk] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
        lassign [$root getLocation] x y
        puts [format "jammer clock root: %s at %.1f, %.1f um" [$root getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Time the ports against the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Leave the output ports' hold to the ECO where PORT_HOLD_AT_ECO is set
#
# Before detailed routing the estimates time the top's deep clock tree up to
# 0.35 ns later than the final extraction does, and with it the register that
# the output budgets refer to, while a lane's outputs leave through a short
# branch. Repaired here, the 2.4 top's ports to the PHY and the trace taps
# ended 0.25 to 0.35 ns above zero at the fast corner of the extraction, for
# 0.1 ns aimed. The ECO times them on the extraction and pads only the ports
# under its floor. Sign-off and the ECO time every output for hold.
if {[info exists ::env(PORT_HOLD_AT_ECO)] && $::env(PORT_HOLD_AT_ECO)} {
    set_false_path -hold -to [all_outputs]
}
set reports [file rootname $::env(OUTPUT)]
report_clock_latency > ${reports}_skew.rpt
report_clock_latency -include_internal_latency >> ${reports}_skew.rpt
report_clock_skew >> ${reports}_skew.rpt
report_clock_skew -include_internal_latency >> ${reports}_skew.rpt

# Repair setup and hold at both corners
#
# Hold into the SRAMs needs 0.1 ns in hand, so the whole top is repaired to
# that margin.
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement

# Check the scan enable tree
if {[buffer_tree scan_en] > 8} {
    error "scan_en drives more than 8 loads from one net"
}

estimate_parasitics -placement
report_stage "clock tree"
write_db $::env(OUTPUT)
