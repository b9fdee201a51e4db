source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 8.6956 [get_ports clk]
set_clock_uncertainty -setup 0.2609 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# LINK CLOCK
create_clock -name link_clk -period 8.3167 [get_ports link_clk]
set_clock_uncertainty -setup 0.2496 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# REGISTER CLOCK
create_clock -name s_axi_aclk -period 17.3912 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.5218 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axi_aclk]

# The chip divides clk by two and may skew the result by 0.3 ns either way at our ports, so
# paths between the two clocks carry that skew on top of the capturing clock's own uncertainty.
set_clock_uncertainty -setup 0.8218 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.5609 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# MODE
# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# LINK PORTS
set link_edge [at_mean_arrival link_clk]
set link_inputs [get_ports {link_data* link_valid*}]
set_input_delay {*}$link_edge -max 3.7 $link_inputs
set_input_delay {*}$link_edge -min 0.0 $link_inputs
set_input_delay {*}$link_edge -max 4.3 [get_ports link_rst_n]
set_input_delay {*}$link_edge -min 0.0 [get_ports link_rst_n]
set_output_delay {*}$link_edge -max 3.7 [get_ports link_ready*]
set_output_delay {*}$link_edge -min 0.0 [get_ports link_ready*]

# EVENT AND RESET PORTS
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4.3 [get_ports {rst_n evt_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rst_n evt_*}]

# STUB PORT
set_output_delay {*}$core_edge -max 4.0 [get_ports {stub_data* stub_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {stub_data* stub_valid}]
set_input_delay {*}$core_edge -max 4.0 [get_ports stub_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports stub_ready]

# AXI4-LITE PORTS
set register_edge [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} -filter "direction == input"]
set_input_delay {*}$register_edge -max 8.7 $axi_inputs
set_input_delay {*}$register_edge -min 0.0 $axi_inputs
set_output_delay {*}$register_edge -max 8.7 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$register_edge -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# SCAN PORTS
# Chains 0, 1 and 4 to 11 shift on clk, chain 2 on link_clk and chain 3 on s_axi_aclk. In this
# mode they only carry functional values, and keep the shift budget's 40% of their clock period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core_edge -max 3.48 $core_scan
set_input_delay {*}$core_edge -min 0.0 $core_scan
set_input_delay {*}$link_edge -max 3.33 [get_ports {scan_in[2]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[2]}]
set_input_delay {*}$register_edge -max 6.96 [get_ports {scan_in[3]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core_edge -max 3.48 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$link_edge -max 3.33 [get_ports {scan_out[2]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[2]}]
set_output_delay {*}$register_edge -max 6.96 [get_ports {scan_out[3]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[3]}]

# LINK CLOCK CROSSINGS
# link_clk is asynchronous to the other clocks and meets them only in the link FIFOs, through
# ncr_sync or under a synchronized pointer. Their paths are bounded to the shorter period
# instead of timed, so Gray pointer bits and FIFO words arrive within one cycle of each other.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
# The same crossings have no hold relation, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
