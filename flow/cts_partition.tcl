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

# Clock the sorted words and their valid bit earlier
# These outputs keep only 1.6 ns inside the partition, which sizing can't meet from registers at the full depth of
# the tree. Each clock pin below is fed from one level nearer the root through a buffer of its own, which sets its
# registers about 0.1 ns ahead of the mean. Port registers must stay within 0.3 ns of the mean, so the step is small.
proc advance_clock {pin name} {
    set leaf [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
    if {![string match sky130_fd_sc_hd__clkbuf_* [get_property $driver ref_name]] || [llength $inputs] != 1} {
        error "cts: [get_full_name $pin] is driven by [get_full_name $driver], which is no buffer of the tree"
    }
    set upper [get_nets -of_objects $inputs]
    disconnect_pin $leaf $pin
    connect_pin $upper $pin
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list $pin] -buffer_name $name \
        -net_name $name]
    puts "cts: [get_full_name $pin] fed from [get_full_name $upper] through its own buffer"
}
advance_clock [get_pins u_sort.u_sort_gate.u_cell/CLK] sort_clock
advance_clock [get_pins {u_sort.sort_valid$_DFF_PN0_/CLK}] sort_valid_clock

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
