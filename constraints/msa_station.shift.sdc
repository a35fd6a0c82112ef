# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every flop shifts along its chain
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open and takes the reset straight from its port
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset high through every shift and asserts it only while the clock is stopped
set_case_analysis 1 [get_ports core_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LINK
# The tester drives the top's link inputs and samples its link_ready 10 ns after the shift clock edge
set link_inputs [get_ports {link_valid link_first link_data[*]}]
set_input_delay {*}$outside -max 10.7 $link_inputs
set_input_delay {*}$outside -min -0.3 $link_inputs
set_output_delay {*}$outside -max 10.2 [get_ports link_ready]
set_output_delay {*}$outside -min 0.0 [get_ports link_ready]

# CROSSING BROADCAST
set_input_delay {*}$outside -max 3.3 [get_ports {xs_strobe xs_ptr[*]}]
set_input_delay {*}$outside -min 0.15 [get_ports {xs_strobe xs_ptr[*]}]

# CONFIGURATION
set cfg_inputs [get_ports {cfg_enable cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 2.2 $cfg_inputs
set_input_delay {*}$outside -min -0.2 $cfg_inputs
set_output_delay {*}$outside -max 3.3 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.05 [get_ports {cfg_rdata[*]}]

# LINK PROGRESS AND SUMMARY
set_output_delay {*}$outside -max 2.15 [get_ports {lnk_bx[*] lnk_live}]
set_output_delay {*}$outside -min -0.1 [get_ports {lnk_bx[*] lnk_live}]
set_output_delay {*}$outside -max 0.75 [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {sum_valid sum_data[*]}]

# SCAN PORTS
# A scan_in comes from the previous station's lockup latch half a period after the edge, or from
# the tester 10 ns after it for station 0
set_input_delay {*}$outside -max 22.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.3 [get_ports {scan_out[*]}]
