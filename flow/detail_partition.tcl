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
# Giving that slack back for area keeps the partition within its utilization. The recovery must be given a setup
# margin, because with none it resizes no cell on this placement, and neither with 0.2 ns, which lies above the
# worst placed slack (the sorted words' outputs, about 0.09 ns). It keeps 0.1 ns, the skew that the tree is built to.
estimate_parasitics -placement
repair_timing -recover_power 100 -setup_margin 0.1

# Set back to their synthesized size the larger cells on paths with over 2 ns of slack
# The recovery gives back only about 600 um2, while some 3,300 cells that the setup repair made larger keep over
# 2 ns to spare. A lower bound lets paths fall below the margin, and the setup repair then sizes up thousands of
# cells again.
set stream [open $::env(NETLIST)]
set synthesized [dict create]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
        dict set synthesized [string map {[ \\[ ] \\]} $name] $master
    }
}
close $stream
set resized {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $synthesized $name]} continue
    set original [[ord::get_db] findMaster [dict get $synthesized $name]]
    if {[$original getWidth] >= [[$inst getMaster] getWidth]} continue
    set pins [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
    if {![llength $pins]} continue
    set slack [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    if {$slack eq "INF" || $slack <= 2.0} continue
    lappend resized $name [$original getName]
}
foreach {name master} $resized { replace_cell [get_cells $name] $master }
puts "flow: [expr {[llength $resized] / 2}] cells back to their synthesized size"

# Repair the limits and paths that the smaller cells break
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/port_buffers.tcl
source flow/port_diodes.tcl
detailed_placement
check_placement -verbose

# Hold the spare cells where they stand, so that the legalizations of the clock tree and the repairs move the
# logic around them; in the crowded partition they had drifted up to 200 um from their groups
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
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
