# Partition clock tree

set start 5_detail
source flow/setup.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build the tree from the clock pin, with the tool's options for a bounded skew
# The bound keeps the tree from trading skew for slack, so that the top sees one insertion delay at every register.
if {![info exists ::clock_tree_options]} { set ::clock_tree_options {} }
clock_tree_synthesis {*}$::clock_tree_options -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
report_cts -out_file $work/reports/cts.txt

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legalize the tree's cells, then repair setup and hold at both corners
# Wires are estimated at maximum RC, which flatters hold at the fast corner, so hold keeps a margin.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 0.1
puts "cts: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added by hold repair"
source flow/port_buffers.tcl
detailed_placement
check_placement -verbose
save_stage 6_cts

# Time the tree and the repaired paths
estimate_parasitics -placement
set reports $work/reports
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/cts_hold.txt
foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 3}
    "setup total negative slack" {report_tns -max -digits 3}
    "hold worst slack" {report_worst_slack -min -digits 3}
    "cell area" {report_design_area}
} {
    with_output_to_variable text $command
    puts "flow: $label: [string trim $text]"
}
