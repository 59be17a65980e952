# Store paths of the 2.0 top at the slow corner
#
# Reads the routed top with its slow-corner SPEF and the functional
# constraints (5% derate, 0.3 ns setup uncertainty) and prints the worst
# setup slack of four path classes: the SRAM read from a bank's data output,
# the return from bank 7 to lane 0's response pins, the worst return to any
# lane, and the request from lane 0's request pins to bank 7. A class with no
# timed path stops the script with an error.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst_path {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "paths: no timed path for $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
        error "paths: no slack for $label"
    }
    puts [format "paths: %-40s %+.3f ns  %s -> %s" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set bank7 [get_cells {u_store_port.g_bank[7]*}]
worst_path "SRAM read, bank data output" -through [get_pins u_bank*.u_sram/A_DOUT*]
worst_path "return, bank 7 to lane 0" -from $bank7 -to [get_pins {u_lane0/st_rsp*}]
worst_path "return, any bank to any lane" -to [get_pins {u_lane*/st_rsp*}]
worst_path "request, lane 0 to bank 7" -from [get_pins {u_lane0/st_req*}] -to $bank7
