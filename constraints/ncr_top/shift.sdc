source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives every clock port at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name s_axi_aclk -period 40.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and s_axi_aclk keep the 0.3 ns port skew that the chip allows between them.
set_clock_uncertainty -setup 1.5 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 1.5 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# MODE
# Shift selects the scan path of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS
# Chains 0, 1 and 4 to 11 shift on clk, chain 2 on link_clk and chain 3 on s_axi_aclk. The
# tester keeps 40% of the shift period on each side.
set core_edge [at_mean_arrival clk]
set link_edge [at_mean_arrival link_clk]
set register_edge [at_mean_arrival s_axi_aclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_edge -max 16.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 16.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$link_edge -max 16.0 [get_ports {scan_in[2]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$link_edge -max 16.0 [get_ports {scan_out[2]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[2]}]
set_input_delay {*}$register_edge -max 16.0 [get_ports {scan_in[3]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_edge -max 16.0 [get_ports {scan_out[3]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[3]}]

# FUNCTIONAL PORTS
# They keep their functional budgets, which the slower clocks meet with room to spare.
set link_inputs [get_ports {link_data* link_valid*}]
set_input_delay {*}$link_edge -max 3.7 $link_inputs
set_input_delay {*}$link_edge -min 0.0 $link_inputs
set_input_delay {*}$link_edge -max 4.3 [get_ports link_rst_n]
set_input_delay {*}$link_edge -min 0.0 [get_ports link_rst_n]
set_output_delay {*}$link_edge -max 3.7 [get_ports link_ready*]
set_output_delay {*}$link_edge -min 0.0 [get_ports link_ready*]
set_input_delay {*}$core_edge -max 4.3 [get_ports {rst_n evt_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rst_n evt_*}]
set_output_delay {*}$core_edge -max 4.0 [get_ports {stub_data* stub_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {stub_data* stub_valid}]
set_input_delay {*}$core_edge -max 4.0 [get_ports stub_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports stub_ready]
set axi_inputs [get_ports {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} -filter "direction == input"]
set_input_delay {*}$register_edge -max 8.7 $axi_inputs
set_input_delay {*}$register_edge -min 0.0 $axi_inputs
set_output_delay {*}$register_edge -max 8.7 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$register_edge -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# LINK CLOCK CROSSINGS
# link_clk stays asynchronous to the other clocks on the tester, so the FIFO crossings keep a
# bound of one shift period instead of a timed path.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
# The same crossings have no hold relation, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
