# Hand-off constraints read back

set level $::env(LEVEL)
set sdc $::env(HANDOFF_SDC)
puts "handoff: checking $sdc"

# Refuse a file that still leans on the flow
# It must hold plain commands and numbers, with no sourced file, helper procedure or environment switch.
set stream [open $sdc]
set text [read $stream]
close $stream
set faults {}
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\s} $line]} { lappend faults "line $number sources a file" }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|::env\(|info exists} $line word]} {
        lappend faults "line $number calls the flow's $word"
    }
}
if {![regexp -line {^create_clock } $text]} { lappend faults "no clock is created" }

# Read the hand-off netlist as an integrator would, with no database
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level

# Read the constraints, and take every warning as a fault
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
    lappend faults "read_sdc stops: $error"
} else {
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) } $line]} { lappend faults $line }
    }
}
puts "handoff: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"

foreach fault $faults { puts "handoff: $fault" }
if {[llength $faults]} { error "handoff: $sdc does not stand alone, [llength $faults] faults" }
puts "handoff: $sdc reads back alone"
