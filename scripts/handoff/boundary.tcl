# Flat slack across the lane boundary

source [file join [file dirname [info script]] common.tcl]
source flow/common/timing_libs.tcl
source flow/common/settings.tcl

# Link the top with its four lanes as netlists
read_verilog [need $::env(TOP_NETLIST)]
read_verilog [need $::env(LANE_NETLIST)]
link_design jammer
set lanes [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]
if {[llength $lanes] != 4} {
    fail "found [llength $lanes] lanes"
}
read_spef [need $::env(TOP_SPEF)]
foreach lane $lanes {
    read_spef -path $lane [need $::env(LANE_SPEF)]
}
check_annotation "flat parasitics"
set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
set mode $::env(MODE)
puts "handoff: flat jammer, $corner_name, mode $mode, [llength [get_cells -hierarchical *]] instances"

# Lane port groups and the mode that times them
set groups {
    phy_rx    func  {phy_rx_data[*] phy_rx_valid}
    phy_tx    func  {phy_tx_data[*] phy_tx_valid}
    cap       func  {cap_data[*] cap_valid}
    north_in  func  {st_rsp_* desc_rsp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
    rst_n     func  {rst_n}
    north_out func  {st_req_* desc_req_* cfg_rvalid cfg_rdata[*] evt[*]}
    scan      shift {scan_in[*] scan_out[*]}
}

# Worst setup and hold slack through each group's pins on every lane
set stream [open $::env(OUTPUT) w]
foreach {group group_mode patterns} $groups {
    if {$group_mode ne $mode} {
        continue
    }
    set pins {}
    foreach lane $lanes {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $lane/$pattern]
        }
    }
    if {![llength $pins]} {
        fail "no lane pins match $patterns"
    }
    set figures {}
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            fail "no $delay path crosses the $group pins"
        }
        lappend figures $worst
    }
    puts $stream [list $group $mode $corner {*}$figures]
    puts [format "handoff: %-9s %-5s %-4s %4d pins, setup %7.3f ns, hold %7.3f ns" $group $mode $corner [llength $pins] {*}$figures]
}
close $stream
