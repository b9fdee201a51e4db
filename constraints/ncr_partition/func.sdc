source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 8.6956
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2609 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every input, the clock too, comes from a register slice or repeater of the top, whose usual
# repeater is sg13g2_buf_4. The partition's timing views are written without these drivers,
# which would otherwise be counted into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Every output drives one register of the top (about 3 fF) and up to 100 um of its wiring at
# about 0.17 fF/um, rounded up to 20 fF.
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]

# PORT BUDGETS
# The partition meets the top on its pin edge, where the top's register slices sit. A signal
# between such a register and a partition register gets 40% of the cycle on the top's side (the
# clock-to-output and up to about 1 mm of repeated wire) and 60% inside the partition.
set outside [at_mean_arrival clk]
set share [expr {0.4 * $period}]

# Input port from the crossbar
set cluster_inputs [get_ports {in_valid in_close in_event* in_eta* in_column* in_class*}]
set_input_delay {*}$outside -max $share $cluster_inputs
set_input_delay {*}$outside -min 0.0 $cluster_inputs
set_output_delay {*}$outside -max $share [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Core reset from the top's reset register
set_input_delay {*}$outside -max $share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Configuration
# The thresholds, the dead-cell mask and the partition number come from registers on s_axi_aclk,
# whose edges meet every second edge of clk within 0.3 ns. They are timed as clk paths, with the
# 0.3 ns added to the top's share, so that a write under traffic is still bounded.
set configuration [get_ports {cfg_seed_threshold* cfg_stub_threshold* cfg_dead_mask* partition_id*}]
set_input_delay {*}$outside -max [expr {$share + 0.3}] $configuration
set_input_delay {*}$outside -min -0.3 $configuration

# Stub port to the sorter and event statistics to the counters
set results [get_ports {stub_valid stub_done stub_event* stub_data* stat_seed_issue stat_seed_drop stat_dead_drop}]
set_output_delay {*}$outside -max $share $results
set_output_delay {*}$outside -min 0.0 $results

# Scan chains, which pass through the top's own chain registers
set_input_delay {*}$outside -max $share [get_ports {scan_in* scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_mode}]
set_output_delay {*}$outside -max $share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
