# Top routing

set start 6_cts
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $work/reports

# The H-tree and its trunk stay on met4 and met5, the leaf trees go down to the registers
set_routing_layers -signal met1-$top_layer -clock met4-$top_layer
foreach {layer adjustment} {met1 0.5 met2 0.3 met3 0.3 met4 0.3 met5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Double width and spacing for the H-tree and its trunk
create_ndr -name clock_tree -width *2 -spacing *2
foreach net [get_nets {clk clock_trunk_* clock_root_out clock_branch_* clock_pad_*}] {
    assign_ndr -ndr clock_tree -net [get_full_name $net]
}

# Route globally
# An overflow is left to detailed routing, which reports what it cannot close.
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Repair timing on the global routes and route what changed
# The repair keeps 0.3 ns in hand, since the routed top loses some of its slack against the global routes' estimate
# on its long wires. Without the margin the same floorplan routed clean in one run and kept 492 violations in the
# next, after a change of port budgets.
estimate_parasitics -global_routing
repair_design -max_wire_length 700
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Repair antennas with diodes, with a margin for what the detailed routes add
# In place of several diodes the repair puts a repeater or a gate with an open output on a net. With diodes alone
# 374 antenna nets were left after the two rounds below, against 36, and the diodes' load took the slow corner's
# setup to -4.1 ns and put 753 pins over their slew or load limit.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# Route in detail with a fixed seed and a time limit, since the top still overflows in places
# The router's own cure of antennas puts buffers on long wires, whose slew then breaks the limit, so diodes
# from the repair below take its place.
detailed_route -or_seed 0 -output_drc $reports/route_drc.rpt -verbose 1 {*}$::route_first

# Repair the antennas that the detailed routes left, and route again what the diodes changed
# Long met5 wires over the partitions broke the ratio at gates near their ends after the first detailed route.
for {set round 1} {$round <= 2} {incr round} {
    set antennas [check_antennas]
    if {!$antennas} break
    puts "route: antenna repair round $round on $antennas nets"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -or_seed 0 -output_drc $reports/route_drc.rpt -verbose 1 {*}$::route_retry
}

# Count the violations in the router's report, which is empty on a clean route
set report [open $reports/route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: $reports/route_drc.rpt is not empty and lists no violation type" }
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "flow: router violations: $violations, antenna violations: $antennas"
set status [open $reports/route_status.txt w]
puts $status "violations $violations"
puts $status "antennas $antennas"
close $status

# Count the antenna nets of sign-off's rule too, which the ECO stage repairs, when ANTENNA_SIGNOFF_RULE is set
if {[info exists ::env(ANTENNA_SIGNOFF_RULE)]} {
    source flow/antenna_check.tcl
    lassign [signoff_antenna_check $reports/antenna_signoff.rpt] rule_nets pins
    puts "flow: antenna violations by sign-off's rule: $rule_nets nets, [llength $pins] gate pins"
    set status [open $reports/route_status.txt a]
    puts $status "signoff_rule_antennas $rule_nets"
    close $status
}

# Fill the rows, decoupling capacitors first
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
save_stage 7_route
