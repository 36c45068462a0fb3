# Flat timing across both levels

set flow $::env(TARGET_FLOW)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set session $level.$mode.$corner
file mkdir $out
puts "targets: $session from $flow"

# Name the netlists and parasitics, the partition's once for each of its instances
regexp {^(iso_partition|kasama_gmt)(.*)$} $level -> base variant
set partitions {}
if {$base ne "iso_partition"} { set partitions $::env(PARTITIONS) }
set netlists [list $flow/$level/layout/final.v]
set parasitics [dict create {} $flow/$level/layout/final.$corner.spef]
if {[llength $partitions]} {
    lappend netlists $flow/iso_partition$variant/layout/final.v
    foreach instance $partitions { dict set parasitics $instance $flow/iso_partition$variant/layout/final.$corner.spef }
}

# Stop on a missing input, which would otherwise time as an ideal wire or an unlinked cell
foreach file [list {*}$::env(LEFS) {*}$::env(LIBERTY) {*}$netlists {*}[dict values $parasitics] $::env(SDC)] {
    if {![file readable $file]} { error "targets: cannot read $file" }
}

# Read the cells, the SRAM and the netlists
# The partitions stay modules, because their parasitics are read under their instance paths.
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design -hier $level

# Check the partition instances, whose modules the linker may copy under names of their own
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![string match iso_partition* [get_property $cell ref_name]]} { error "targets: $level has no partition $instance" }
}

# Read the parasitics ahead of the constraints, so that the mean clock arrival that the port budgets count from
# includes the wires
dict for {instance spef} $parasitics {
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read, for their derates, uncertainty and slew limits
write_sdc $out/$session.sdc

# Count the drivers with loads but no parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend unannotated $name }
}
puts "targets: [llength $unannotated] loaded drivers without parasitics"
set channel [open $out/$session.unannotated.txt w]
foreach name $unannotated { puts $channel $name }
close $channel

if {[info exists loading_only]} return

# Summarize setup and hold
set figures [open $out/$session.timing.txt w]
puts $figures "session $session"
puts $figures "unannotated_drivers [llength $unannotated]"
foreach {key command} {
    setup_wns_ns {report_worst_slack -max -digits 3}
    setup_tns_ns {report_tns -max -digits 3}
    hold_wns_ns {report_worst_slack -min -digits 3}
    hold_tns_ns {report_tns -min -digits 3}
} {
    with_output_to_variable text $command
    puts $figures "$key [lindex $text end]"
    puts "targets: $key [lindex $text end]"
}

# Report the worst paths of each group
set reports [dict create setup max hold min]
dict for {check side} $reports {
    report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/$session.$check.rpt
}

# Report the worst paths across each partition's boundary
# Only flat timing sees these, since each level's own timing ends at its ports.
foreach instance $partitions {
    set boundary [get_pins $instance/*]
    dict for {check side} $reports {
        with_output_to_variable text {report_checks -path_delay $side -through $boundary -digits 3}
        set channel [open $out/$session.$check.rpt a]
        puts $channel "\nWorst $check path through $instance\n$text"
        close $channel
        set slack INF
        regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
        puts $figures "${check}_${instance}_ns $slack"
        puts "targets: $check through $instance $slack"
    }
}

# Name the worst endpoint over every path group
dict for {check side} $reports {
    with_output_to_variable text {report_checks -path_delay $side -format end -digits 3}
    set worst {INF none}
    foreach line [split $text \n] {
        if {[regexp {^(\S+).*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack] && $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    puts $figures "${check}_endpoint [lindex $worst 1]"
}
close $figures
puts "targets: wrote $out/$session.timing.txt"
