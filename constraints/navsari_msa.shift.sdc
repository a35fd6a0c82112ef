# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate is open and both resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high through every shift and asserts them only while the clocks are stopped
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# CORE CLOCK PORTS
# The tester drives and samples every port 10 ns after the shift clock edge
set core_inputs [concat [get_ports {core_rst_n stn*_link_valid stn*_link_first stn*_link_data[*] trk_*}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [concat [get_ports {stn*_link_ready trig_*}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[8]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# CLOCK CROSSING
# The two shift clocks come from separate ports with no defined phase. No chain crosses between
# them, and the crossing logic must still settle within one shift period.
set crossing_bound [get_property [get_clocks core_clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# A hold check between edges of unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same from the fabric side
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
