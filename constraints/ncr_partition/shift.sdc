source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every scan flop takes its scan input, and the clock gates are open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Inputs come from the top's repeaters (sg13g2_buf_4) and outputs drive 20 fF, as in the
# functional mode.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]

# PORT BUDGETS
# Tester timing gives the top 40% of the shift period on either side of the partition.
set outside [at_mean_arrival clk]
set share [expr {0.4 * $period}]

# Scan chains
set_input_delay {*}$outside -max $share [get_ports {scan_in* scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_mode}]
set_output_delay {*}$outside -max $share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports, which hold their values during the shift
set held_inputs [get_ports {rst_n in_valid in_close in_event* in_eta* in_column* in_class* cfg_* partition_id*}]
set_input_delay {*}$outside -max $share $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set held_outputs [get_ports {in_ready stub_* stat_*}]
set_output_delay {*}$outside -max $share $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs
