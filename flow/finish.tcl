# Final database, parasitics and timing

# The top starts from its ECO stage, the partition from its route
set start [expr {[info exists ::env(FINISH_START)] ? $::env(FINISH_START) : "7_route"}]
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
# Every level's final DEF is extracted by the open extractor that sign-off runs, in a session of its own for each
# corner, so that the parasitics that flat timing, the clock targets and the partition's timing views read are
# sign-off's. The router's own extraction read the derivative's worst top path 0.39 ns more kindly.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner extreme} {slow max typical nom fast min} {
    set ::env(EXTRACT_DEF) $work/final.def
    set ::env(EXTRACT_RULES) $rules/rules.openrcx.sky130A.$extreme.calibre
    set ::env(EXTRACT_SPEF) $work/final.$corner.spef
    exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $work/final.$corner.extract.log 2>@1
    puts "flow: wrote $work/final.$corner.spef"
}

# Hold the test pins as the functional mode does, where the flow left them free for the repairs
if {[info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Time both corners on their own parasitics; setup binds at the slow one and hold at the fast one
read_spef -corner slow $work/final.slow.spef
read_spef -corner fast $work/final.fast.spef

# Read the partition's constraints again on the extracted wires, so that its port budgets count from the register
# that the hand-off names, and hold the test pins once more
if {$base eq "iso_partition"} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TEST_PINS_FREE)]} { set_case_analysis 0 [get_ports {scan_en test_mode}] }
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/final_skew.txt

# Record the clock latency at the registers of each corner, which the top's tree is balanced to
set latency [open $reports/clock_latency.txt w]
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -clocks clk -scenes $corner -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
        error "finish: no clock latency in the report of the $corner corner"
    }
    puts $latency "$corner $early $late"
    puts "flow: clock latency at the $corner corner from $early to $late ns"
}
close $latency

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

# Count what continuous integration holds the routed level to
set checks [open $reports/final_checks.txt w]
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set stream [open $reports/final_unconstrained.txt w]
puts $stream $text
close $stream
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $text -> unconstrained
if {!$unconstrained && [regexp -nocase {unconstrained} $text]} { error "finish: unread unconstrained-endpoint report: $text" }
puts $checks "unconstrained_endpoints $unconstrained"

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $checks "unrouted_nets $unrouted"

# Supply pins of cells and macros without a net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts $checks "unconnected_supplies $unconnected"

# Macros that are not fixed, leave the core or overlap another
set illegal 0
set core [[ord::get_db_block] getCoreArea]
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} { incr illegal; continue }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            incr illegal
            break
        }
    }
}
puts $checks "illegal_macros $illegal"

# Worst slack of each check at its binding corner
foreach {key kind} {setup_slack max hold_slack min} {
    with_output_to_variable text {report_worst_slack -$kind -digits 3}
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack]} { error "finish: unread worst slack: $text" }
    puts $checks "$key $slack"
}
close $checks
puts "flow: checks of the routed level in $reports/final_checks.txt"
