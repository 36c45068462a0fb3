# Kasama-GMT top, functional mode

# Core clock
create_clock -name clk -period 8.889 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads at the boundary
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.020 [all_outputs]

# Slew limit of the design, and in place of the SRAM address and mask pins' own 0.04 ns, which no cell meets
# The layout holds those pins to 0.5 ns, the view's default limit, through its run-time copy of the view.
set_max_transition 1.5 [current_design]

# Test pins
# The layout flow leaves scan_en and test_mode free, so that shift paths get hold repair.
if {![info exists ::env(TEST_PINS_FREE)]} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode uses the reset synchronizers and the clock gates' own enables
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Both test pins are static in each mode, so the layout flow times only their hold and their loads
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Calorimeter
set calo [get_ports {calo_valid calo_first calo_data[*]}]
set_input_delay {*}$core -max 4.0 $calo
set_input_delay {*}$core -min 0.0 $calo

# Muons
set muons [get_ports {mu*_valid mu*_data[*]}]
set_input_delay {*}$core -max 3.6 $muons
set_input_delay {*}$core -min 0.0 $muons

# Output
set output [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 4.4 $output
set_output_delay {*}$core -min 0.0 $output

# AHB-Lite
set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric -max 9.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 9.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# Test ports
# Chains 0 to 19 shift on clk and chain 20 on hclk.
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_in_core "scan_in\[$chain\]"
    lappend scan_out_core "scan_out\[$chain\]"
}
set scan_in_core [get_ports $scan_in_core]
set scan_out_core [get_ports $scan_out_core]
set_input_delay {*}$core -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
# scan_en is low in this mode, so the scan ports are idle. Their budgets only keep the paths timed, and leave
# the top's wire from the north edge to the farthest partition's chains most of the cycle.
set_input_delay {*}$core -max 1.0 $scan_in_core
set_input_delay {*}$core -min 0.0 $scan_in_core
set_output_delay {*}$core -max 1.0 $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_input_delay {*}$fabric -max 9.0 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[20]}]

# Resets
# Both resets assert asynchronously and are released through two-stage synchronizers, so only a bound applies.
# In this mode rst_n reaches only the core reset synchronizer: its path through the reset stages' test bypass
# stops at the bypass muxes, which test_mode holds on the stages, and the bound would end there.
set_max_delay 8.889 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 8.889 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.*/RESET_B}]
# Reset assertion needs no hold check, because the synchronizers release it
set_false_path -hold -from [get_ports {rst_n hresetn}]
if {[info exists ::env(TEST_PINS_FREE)]} {
    # With test_mode free, rst_n also reaches every core register through the reset stages' bypass, a path of
    # shift mode alone, where the tester gives it 20 ns. The synchronizer keeps the functional bound.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
}

# Clock-domain crossings
# The bridge's request, acknowledge and core reset flag cross through two-stage synchronizers, and the core reset
# sets the flag, an hclk register, at once, so the crossing is only bounded, by the faster period.
set_max_delay 8.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation across the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
