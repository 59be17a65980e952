# Jammer fill and final database

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)

# Fill the rows with plain fill cells
#
# The kit's decap cells break rule M1.b next to routed wires, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Write the database, and the DEF and netlist for extraction and sign-off
set reports [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def ${reports}.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} ${reports}.v
