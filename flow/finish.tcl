# Partition final database, parasitics and timing

set start 7_route
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $work/reports

# Check the routed layout
check_placement -verbose

# Write the final database, netlist and constraints before extraction, which drops the router's patches
write_db $work/final.odb
write_def $work/final.def
write_verilog $work/final.v
write_sdc $work/final.sdc
puts "flow: saved $work/final"

# Extract each corner with its own rules: maximum RC for slow, nominal for typical, minimum for fast
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner extreme} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extreme.calibre
    write_spef $work/final.$corner.spef
    puts "flow: wrote $work/final.$corner.spef"
}

# Time both corners on their own parasitics; setup binds at the slow one and hold at the fast one
read_spef -corner slow $work/final.slow.spef
read_spef -corner fast $work/final.fast.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/final_skew.txt

set summary [open $reports/final_summary.txt w]
foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 3}
    "setup total negative slack" {report_tns -max -digits 3}
    "hold worst slack" {report_worst_slack -min -digits 3}
    "hold total negative slack" {report_tns -min -digits 3}
    "cell area" {report_design_area}
} {
    with_output_to_variable text $command
    puts $summary "$label: [string trim $text]"
    puts "flow: $label: [string trim $text]"
}
close $summary
