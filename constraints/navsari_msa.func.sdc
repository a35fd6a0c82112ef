# CLOCKS
create_clock -name core_clk -period 7.5188 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and resets pass their synchronisers
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# CORE CLOCK: STATION LINKS
set link_inputs [get_ports {stn*_link_valid stn*_link_first stn*_link_data[*]}]
set_input_delay {*}$core -max 2.7 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 2.7 [get_ports stn*_link_ready]
set_output_delay {*}$core -min 0.0 [get_ports stn*_link_ready]

# CORE CLOCK: TRACK MASK
set track_inputs [get_ports {trk_valid trk_bx[*] trk_phi_mask[*]}]
set_input_delay {*}$core -max 3.75 $track_inputs
set_input_delay {*}$core -min 0.0 $track_inputs

# CORE CLOCK: TRIGGER OUTPUT
set trigger_outputs [get_ports {trig_valid trig_bx[*] trig_bits[*] trig_cand[*] trig_flags[*]}]
set_output_delay {*}$core -max 3.4 $trigger_outputs
set_output_delay {*}$core -min 0.0 $trigger_outputs

# FABRIC CLOCK: AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SCAN CHAINS
# Scan data moves only in shift, but the kit's scan flops check SCD whatever SCE holds, so the chain
# ends keep the figures of their neighbours: the station links for chains 0 to 7, AHB-Lite for chain 8
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2.7 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.7 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# SCAN HOPS
# A station's scan_out leaves its lockup latch half a period after the edge and feeds only the
# next segment's first scan flop, whose SCD the kit's Liberty checks whatever SCE holds. In this
# mode scan_en holds every SCE low, which the scan check confirms on every chain, so SCD is never
# sampled, and a hop is bounded to one period from its latch. Shift mode times the hops in full.
set_max_delay [get_property [get_clocks core_clk] period] -through [get_pins {u_station*/scan_out[*]}]

# CLOCK CROSSING
# The two clocks are asynchronous. Handshakes pass two-flop synchronisers, and the held address,
# write data and response stay stable while either handshake is high, so every path between the
# clocks must settle within one core period.
set crossing_bound [get_property [get_clocks core_clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# A hold check between edges of unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same from the fabric side
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# RESETS
# core_rst_n is asynchronous and released through synchronisers in the top and in each station.
# Its assertion must reach every synchroniser within a core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Removal against a clock that the reset does not follow has no meaning
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n is asynchronous and released through its synchroniser; its assertion must arrive within a fabric period
set_max_delay [get_property [get_clocks fab_clk] period] -ignore_clock_latency -from [get_ports fab_rst_n]
# Removal against a clock that the reset does not follow has no meaning
set_false_path -hold -from [get_ports fab_rst_n]
