# Isolation partition, scan shift

# Shift clock of the tester
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads at the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit at the outputs too, as the cells have at their pins
set_max_transition 1.5 [current_design]

# Test pins
# Shift mode holds scan_en high, so every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens the clock gates
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets, as in functional mode
set outside 6.0
set_input_delay {*}$core -max $outside [get_ports {bc_valid bc_slot[*] bc_map_good bc_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] part_id[*]}]
set_output_delay {*}$core -max $outside [get_ports {need_valid need_mask[*] cfg_rdata[*] cfg_ready}]
set_input_delay {*}$core -max $outside [get_ports {mu_valid mu_data[*]}]
set_output_delay {*}$core -max 7.0 [get_ports {sort_valid sort_data[*]}]
set_input_delay {*}$core -max $outside [get_ports {ring_up_in_* ring_dn_in_*}]
set_output_delay {*}$core -max $outside [get_ports {ring_up_out_* ring_dn_out_*}]
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -max 2.0 [get_ports {scan_en test_mode}]

# Scan chains at the tester's budget
set_input_delay {*}$core -max 8.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 8.0 [get_ports {scan_out[*]}]

set_input_delay {*}$core -min 0.2 [all_inputs -no_clocks]
set_output_delay {*}$core -min 0.0 [all_outputs]
