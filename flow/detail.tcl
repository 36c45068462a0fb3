# Detailed placement and placed timing

set start 4_place
source flow/setup.tcl

# Keep tie cells off their neighbours, which would break the poly rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer every port at its pin, as sign-off's electrical check asks, with the input buffers beside their pins
buffer_ports
source flow/port_buffers.tcl
detailed_placement

# Hold each input port's net to its one buffer
# A later setup repair rebuffered mu0_valid and left the port driving a gate, which the electrical check refuses.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    set loads [lmap iterm [[$term getNet] getITerms] {
        if {[string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $loads] == 1 && [string match "*__buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [$term getNet] setDoNotTouch 1
    }
}

# Repair setup again on the legal places, since crowded regions move cells far, and legalize what changed
estimate_parasitics -placement
repair_timing -setup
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
