# Jammer top constraints

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls by mode
if {$scan_case ne ""} {
    # Hold scan_en and scan_mode at the mode's value so that only that mode's paths are timed
    set_case_analysis $scan_case [get_ports {scan_en scan_mode}]
}

# Drivers
# Clock sources are buffered on the chip before the north edge, and every input comes from a mid-size buffer
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Loads
# The PHY abuts the south edge, so its inputs sit right at the pins
set phy_out [get_ports {phy_tx*_data[*] phy_tx*_valid}]
set_load 0.010 $phy_out

# The trace engine sits across a channel, behind some 200 um of wire
set tap_out [get_ports {cap*_data[*] cap*_valid}]
set_load 0.040 $tap_out

# APB, interrupt and scan outputs go to nearby logic on the north side
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_load 0.020 $apb_out
set_load 0.020 [get_ports {scan_out[*]}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# PHY words
set phy_in [get_ports {phy_rx*_data[*] phy_rx*_valid}]
set_input_delay {*}$core -max 3.3 $phy_in
set_input_delay {*}$core -min 0.0 $phy_in
set_output_delay {*}$core -max 3.3 $phy_out
set_output_delay {*}$core -min 0.0 $phy_out

# Capture taps
set_output_delay {*}$core -max 4.7 $tap_out
set_output_delay {*}$core -min 0.0 $tap_out

# APB and interrupt
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan chains, lanes and top on core_clk, chain 10 on apb_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[10]}]

# Scan controls, timed only where no mode holds them
set_input_delay {*}$core -max 2.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# Asynchronous resets
# Each reset is asserted at any time and released through a reset_sync in both domains, so only its path to
# those synchronizers is bounded, to less than one core_clk period, and it has no hold check
set_max_delay -ignore_clock_latency 9.0 -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Clock domain crossings
# The APB toggle handshake, its held address and data, the ready flag and the interrupt pass between the
# asynchronous clocks through sync_2ff. Bound them below one core_clk period so that held data settles
# before its toggle leaves the synchronizer, and drop hold, which has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
