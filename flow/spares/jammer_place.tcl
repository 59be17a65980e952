# Jammer global placement, release 2.1

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $flow_dir/common/parasitics.tcl

# Place for wire length around the fixed lanes and banks
#
# Timing-driven placement of the 2.1 netlist put a quarter of the event
# counters and their read logic in the crossbar strip, raised the wire length
# by 13% (HPWL 4.71 to 5.32 m) and overflowed the global route across the
# lower bank row. Placed for wire length alone, the same netlist gave 4.36 m
# and a worst slack of +0.25 ns, which the clock tree and global route stages
# keep.
#
# Where ISLAND_REACH is given, registers that land farther than that from
# every island's middle are then moved within it (see islands.tcl).
global_placement -density 0.6 -pad_left 1 -pad_right 1
if {[info exists ::env(ISLAND_REACH)]} {
    source $flow_dir/spares/islands.tcl
    pull_registers_within $::env(ISLAND_REACH)
}
report_design_area
write_db $::env(OUTPUT)
