# Spare cell groups

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Plan the groups on the repaired placement, where the repeaters and port buffers already stand
write_def $work/4_repaired.def
set lefs [list --lef $::env(CELL_LEF)]
foreach lef $::env(MACRO_LEFS) { lappend lefs --lef $lef }
puts [exec python3 scripts/spare_plan.py --level $level --def $work/4_repaired.def {*}$lefs --out $work/reports/spares.txt]

# Net of a group's tie output, made on first use
proc tie_net {group value} {
    set name "${group}_[string tolower $value]"
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Scan data pin that a flip-flop's output reaches along its chain, through the chain's buffers
proc next_scan_pin {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            if {[regexp {__(buf_|clkbuf_|dlygate|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

# Scan flip-flops of each clock, with their places, for the spares to join the chain beside them
set chain_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend chain_flops [lindex [clock_of $inst] 0] [list $inst [$box xCenter] [$box yCenter]]
}

# Create the cells where the plan puts them
# Gate inputs and the flip-flops' data go to the group's tie low, their resets to its tie high, and gate outputs
# stay open. A flip-flop joins the chain after its nearest scan flip-flop of the same clock, and takes that one's
# branch of the scan enable tree.
set spares {}
set flops 0
set stream [open $work/reports/spares.txt]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name master x y clock
    regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_(.*)$} $name -> group kind
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: $name of $master not created" }
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    switch -glob $kind {
        tie {
            [$inst findITerm LO] connect [tie_net $group LO]
            [$inst findITerm HI] connect [tie_net $group HI]
        }
        diode_* {}
        ff_* {
            [$inst findITerm D] connect [tie_net $group LO]
            [$inst findITerm RESET_B] connect [tie_net $group HI]
            set port [$block findBTerm $clock]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no clock net $clock for $name" }
            [$inst findITerm CLK] connect [$port getNet]
            set nearest [lsort -integer -index 1 [lmap entry [dict get $chain_flops $clock] {
                lassign $entry flop flop_x flop_y
                list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            }]]
            set joined 0
            foreach entry $nearest {
                set previous [lindex $entry 0]
                if {[$previous findITerm Q] eq "NULL" || [$previous findITerm SCE] eq "NULL"} continue
                set next [next_scan_pin $previous]
                if {$next eq "NULL"} continue
                set scan_net [$next getNet]
                $next disconnect
                [$inst findITerm SCD] connect $scan_net
                set output [odb::dbNet_create $block ${name}_scan]
                [$inst findITerm Q] connect $output
                $next connect $output
                [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
                set joined 1
                break
            }
            if {!$joined} { error "spares: no chain for $name on $clock" }
            incr flops
        }
        default {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [tie_net $group LO] }
            }
        }
    }
}
close $stream
connect_supplies

# Hold the gates and their tie nets against the repairs; the flip-flops stay free for the clock tree
set gates [lmap inst $spares { if {[string match *_ff_* [$inst getName]]} continue; $inst getName }]
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets {spare_*_lo spare_*_hi}]
set groups [lsort -unique [lmap inst $spares { regsub {_[a-z0-9]+(_[0-9]+)?$} [$inst getName] {} }]]
puts "spares: [llength $spares] cells, $flops flip-flops, in [llength $groups] groups"
