# Partition routing

set start 6_cts
source flow/setup.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set reports $work/reports

# Route globally
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints on the global routes, so that the port budgets count from the register nearest the mean
# clock arrival on these wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Tighten the sorted words' output budget for the repairs below by 0.25 ns
# Extraction adds up to 0.1 ns over the global routes' estimate on the long wires from these output buffers to
# their pins, and the reference register can move by as much again between layouts, so a repair to the plain
# budget leaves outputs that miss it on the extracted wires. With 0.15 ns, one layout still missed by 20 ps.
set_output_delay {*}[at_mean_arrival clk] -max 7.25 [get_ports {sort_valid sort_data[*]}]

# Repair timing on the global routes and route what changed
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
source flow/port_buffers.tcl
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Repair antennas with diodes, with a margin for what the detailed routes add
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# Route in detail with a fixed seed
detailed_route -or_seed 0 -output_drc $reports/route_drc.rpt -verbose 1

# Count the violations in the router's report, which is empty on a clean route
set report [open $reports/route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: $reports/route_drc.rpt is not empty and lists no violation type" }
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "flow: router violations: $violations, antenna violations: $antennas"
if {$violations != 0 || $antennas != 0} { error "route: $violations router and $antennas antenna violations left" }

# Fill the rows, decoupling capacitors first
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
save_stage 7_route
