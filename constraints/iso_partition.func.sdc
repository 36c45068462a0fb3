# Isolation partition, functional mode

# Core clock
create_clock -name clk -period 8.889 [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads at the boundary
# The partition's timing views are written without the drivers, which would count into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.020 [all_outputs]

# Slew limit at the outputs too, as the cells have at their pins
set_max_transition 1.5 [current_design]

# Test pins
# The layout flow leaves scan_en and test_mode free, so that shift paths get hold repair.
if {![info exists ::env(TEST_PINS_FREE)]} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the clock gates on their own enables
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Both test pins are static in each mode, so the layout flow times only their hold and their loads
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets
# Every port has a register next to it, which gets 2.6 ns of the 8.64 ns left after uncertainty.
# The 6.0 ns outside hold a top register's clock-to-output or setup and its wire,
# or, between two partitions on the ring, 3.4 ns of wire and the other partition's 2.6 ns.
set outside 6.0

# Broadcast and configuration in, need mask and configuration out
set north_in [get_ports {bc_valid bc_slot[*] bc_map_good bc_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] part_id[*]}]
set north_out [get_ports {need_valid need_mask[*] cfg_rdata[*] cfg_ready}]
set_input_delay {*}$core -max $outside $north_in
set_output_delay {*}$core -max $outside $north_out

# Muons in, straight from the top's ports, whose 3.6 ns and the wire up from the south edge fit in 6.0 ns
set_input_delay {*}$core -max $outside [get_ports {mu_valid mu_data[*]}]

# Sorted muons out
# The first merge stage compares the partitions' words before its register, so the top takes 7.0 ns
# and the partition's own register has 1.6 ns to its pin.
set_output_delay {*}$core -max 7.0 [get_ports {sort_valid sort_data[*]}]

# Ring links to both neighbours
set ring_in [get_ports {ring_up_in_* ring_dn_in_*}]
set ring_out [get_ports {ring_up_out_* ring_dn_out_*}]
set_input_delay {*}$core -max $outside $ring_in
set_output_delay {*}$core -max $outside $ring_out

# Reset
# rst_n reaches every register of the partition without a port register, so its tree inside gets 5.6 ns
# and the top's synchronizer and wire 3.0 ns.
set_input_delay {*}$core -max 3.0 [get_ports rst_n]

# Test ports
# scan_en fans out to every scan flip-flop and clock gate, so its tree inside gets 6.6 ns.
set_input_delay {*}$core -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]

# A top register's fastest clock-to-output, with no wire
set_input_delay {*}$core -min 0.2 [all_inputs -no_clocks]
set_output_delay {*}$core -min 0.0 [all_outputs]
