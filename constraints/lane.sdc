# Lane constraints

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable by mode
if {$scan_case ne ""} {
    # Hold scan_en at the mode's value so that only that mode's paths through the scan muxes are timed
    set_case_analysis $scan_case [get_ports scan_en]
}

# Drivers
# The top's clock tree drives the clock pin, and its repeaters or port buffers drive every other input.
# The timing views leave them out, since a view would count the driver into every arc and the top times
# its own drivers.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}

# Loads
# South outputs see only the port buffer in the strip right below the lane
set south_out [get_ports {phy_tx_data[*] phy_tx_valid cap_data[*] cap_valid}]
set_load 0.010 $south_out

# North outputs see a repeater or register of the top behind about 150 um of wire
set north_out [get_ports {st_req_* desc_req_* cfg_rvalid cfg_rdata[*] evt[*] scan_out[*]}]
set_load 0.030 $north_out

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PHY words, the top's 3.3 ns plus 0.7 ns for its port buffer and wire
set phy_in [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay {*}$outside -max 4.0 $phy_in
set_input_delay {*}$outside -min 0.0 $phy_in
set phy_out [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay {*}$outside -max 4.0 $phy_out
set_output_delay {*}$outside -min 0.0 $phy_out

# Capture tap, the top's 4.7 ns plus 0.7 ns
set tap_out [get_ports {cap_data[*] cap_valid}]
set_output_delay {*}$outside -max 5.4 $tap_out
set_output_delay {*}$outside -min 0.0 $tap_out

# North edge, the top's register and its long wire to the store, descriptors and lane registers
set north_in [get_ports {st_rsp_* desc_rsp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 7.0 $north_in
set_input_delay {*}$outside -min 0.0 $north_in
set_output_delay {*}$outside -max 7.0 $north_out
set_output_delay {*}$outside -min 0.0 $north_out

# Reset release from the retiming register in the lane-side strip just above the lane
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan enable from the top's buffer tree, timed only where no mode holds it
set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
