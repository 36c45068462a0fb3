# Kasama-GMT top, scan shift

# Shift clocks of the tester, on both clock ports
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads at the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit of the design, and in place of the SRAM address and mask pins' own 0.04 ns, which no cell meets
# The layout holds those pins to 0.5 ns, the view's default limit, through its run-time copy of the view.
set_max_transition 1.5 [current_design]

# Test pins
# Shift mode holds scan_en high, so every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and opens the clock gates
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 19 shift on clk and chain 20 on hclk.
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_in_core "scan_in\[$chain\]"
    lappend scan_out_core "scan_out\[$chain\]"
}
set scan_in_core [get_ports $scan_in_core]
set scan_out_core [get_ports $scan_out_core]
set_input_delay {*}$core -max 8.0 $scan_in_core
set_input_delay {*}$core -min 0.0 $scan_in_core
set_output_delay {*}$core -max 8.0 $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[20]}]

# Functional ports, at the functional budgets
set calo [get_ports {calo_valid calo_first calo_data[*]}]
set_input_delay {*}$core -max 4.0 $calo
set_input_delay {*}$core -min 0.0 $calo
set muons [get_ports {mu*_valid mu*_data[*]}]
set_input_delay {*}$core -max 3.6 $muons
set_input_delay {*}$core -min 0.0 $muons
set output [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 4.4 $output
set_output_delay {*}$core -min 0.0 $output
set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric -max 9.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 9.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# Resets
# With test_mode high the resets reach the registers directly. The tester drives them as static pins in step
# with its shift clocks, so each is timed as an input of its shift clock with half the 40 ns cycle as its budget.
set_input_delay {*}$core -max 20.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -max 20.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Clock-domain crossings
# No chain mixes clocks, and the functional crossings keep their synchronizers, so the crossing is only bounded.
set_max_delay 8.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The tester's two shift clocks have no hold relation across the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Through the test bypass rst_n also sets the bridge's core reset flag, an hclk register. The tester holds rst_n
# static over its shifts and both shift clocks run at its 40 ns cycle, so that path is bounded by the cycle, with
# the 20 ns input budget above counted in it, not by the crossing bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
