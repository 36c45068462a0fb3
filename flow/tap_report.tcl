# H-tree tap arrivals of the routed top

set start final
source flow/setup.tcl

set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

read_spef -corner $corner $work/final.$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Find the partitions west to east, and the H-tree buffer that drives each one's clock pin
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_cell} continue
    set pin [$inst findITerm clk]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$driver eq ""} { error "taps: nothing drives [$inst getName]/clk" }
    lappend partitions [list [expr {[[$pin getBBox] xCenter] / double($scale)}] [$inst getName] $driver]
}
set partitions [lsort -real -index 0 $partitions]
if {[llength $partitions] != 4} { error "taps: [llength $partitions] partitions, not 4" }

# Report early and late rise arrivals from the clock's edge at the corner pin
set report $out/$level.tap_arrivals.$corner.txt
set stream [open $report w]
puts $stream "Clock arrival at the H-tree taps, $corner corner, on the extracted parasitics of final.$corner.spef (ns)"
puts $stream [format "%-14s %-20s %8s %8s  %s" point pin early late "driven by"]
set points [list root clock_root/X "" "branch west" clock_branch_west/X "" "branch east" clock_branch_east/X ""]
foreach partition $partitions {
    lassign $partition x name driver
    lappend points "tap $name" $name/clk $driver
}
set taps {}
foreach {name pin_name driver} $points {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string match "tap *" $name]} { lappend taps $early $late }
    puts $stream [string trimright [format "%-14s %-20s %8.3f %8.3f  %s" $name $pin_name $early $late $driver]]
}

# Spread of the four taps, each side on its own
set early_taps [lmap {early late} $taps {set early}]
set late_taps [lmap {early late} $taps {set late}]
set early_spread [expr {[tcl::mathfunc::max {*}$early_taps] - [tcl::mathfunc::min {*}$early_taps]}]
set late_spread [expr {[tcl::mathfunc::max {*}$late_taps] - [tcl::mathfunc::min {*}$late_taps]}]
puts $stream [format "%-14s %-20s %8.3f %8.3f" "tap spread" "" $early_spread $late_spread]
close $stream
puts [format "taps: %s corner, taps from %.3f to %.3f ns late, spread %.3f ns" $corner \
    [tcl::mathfunc::min {*}$late_taps] [tcl::mathfunc::max {*}$late_taps] $late_spread]
puts "taps: wrote $report"
