# Partition detailed placement and placed timing

set start 4_place
source flow/setup.tcl

# Keep tie cells off their neighbours, which would break the poly rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair setup again on the legal places, since crowded regions move cells far, and legalize what changed
estimate_parasitics -placement
repair_timing -setup

# Recover area on paths that kept slack
# The setup repair sizes cells across the whole partition, many of them on paths with over 1 ns to spare.
# Giving that slack back for area keeps the partition within its utilization.
estimate_parasitics -placement
repair_timing -recover_power 100
source flow/port_buffers.tcl
source flow/port_diodes.tcl
detailed_placement
check_placement -verbose
save_stage 5_detail

# Time the placement at the slow corner, with variation and uncertainty from the constraints
estimate_parasitics -placement
set reports $work/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/placed_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# Summary: setup at the slow corner, which binds, and hold at the fast one
set summary [open $reports/placed_summary.txt w]
foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 3}
    "setup total negative slack" {report_tns -max -digits 3}
    "hold worst slack" {report_worst_slack -min -digits 3}
    "cell area" {report_design_area}
} {
    with_output_to_variable text $command
    puts $summary "$label: [string trim $text]"
    puts "flow: $label: [string trim $text]"
}
close $summary
puts "flow: timing reports in $reports"
