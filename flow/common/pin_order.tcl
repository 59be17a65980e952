# PHY quad pin order

# South pins of one lane, west to east. A range runs from its first bit to its
# last. Each 10-bit symbol of the received word stands beside the same symbol
# of the returned word, and the capture tap closes the group. The die repeats
# the list once for each lane, lane 0 at the west, with the lane's number in
# each name (phy_rx0_data, cap0_data).
set phy_quad_order {
    phy_rx_valid
    phy_rx_data[0:9]   phy_tx_data[0:9]
    phy_rx_data[10:19] phy_tx_data[10:19]
    phy_rx_data[20:29] phy_tx_data[20:29]
    phy_rx_data[30:39] phy_tx_data[30:39]
    phy_tx_valid
    cap_valid
    cap_data[0:35]
}

# North pins of the lane by interface, west to east
set lane_north_order {
    st_req_valid st_req_addr st_req_tag
    st_rsp_valid st_rsp_tag st_rsp_data
    desc_req_valid desc_req_index desc_rsp_valid desc_rsp_data
    cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata
    evt
    core_clk
    rst_n
    scan_en scan_in scan_out
}

# North pins of the top, with the clocks in the middle of the edge
set jammer_north_order {
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr irq
    apb_clk apb_rst_n core_clk core_rst_n
    scan_en scan_mode scan_in scan_out
}

# South pin names of one lane, or of lane c of the top
proc phy_quad_order {{lane ""}} {
    set names {}
    foreach entry $::phy_quad_order {
        regsub {^(phy_rx|phy_tx|cap)_} $entry "\\1${lane}_" entry
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $entry -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "${base}\[$bit\]"
            }
        } else {
            lappend names $entry
        }
    }
    return $names
}

# North pin names, each bus expanded lowest bit first
proc lane_north_order {} {
    return [expand_buses $::lane_north_order]
}

proc jammer_north_order {} {
    return [expand_buses $::jammer_north_order]
}

proc expand_buses {names} {
    set bits {}
    foreach name $names {
        set ports [get_ports -quiet $name]
        if {[llength $ports] == 0} {
            set ports [get_ports -quiet "$name\[*\]"]
        }
        if {[llength $ports] == 0} {
            error "no port matches $name"
        }
        set port_names [lmap port $ports {get_full_name $port}]
        lappend bits {*}[lsort -dictionary $port_names]
    }
    return $bits
}
