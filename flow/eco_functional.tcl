# Functional ECO of the routed top
# Brings the patched logic that scripts/eco_netlist.py lists into the routed database of the base. Every cell of the base
# stays where it is; the new cells take free sites, and only the nets that the change touches are routed again.

set start 0_routed
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $work/reports
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set db [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal met1-$top_layer -clock met4-$top_layer
foreach {layer adjustment} {met1 0.5 met2 0.3 met3 0.3 met4 0.3 met5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the fillers out for the new cells, and keep the routed guides for the incremental route
remove_fillers
global_route -start_incremental

# Lock every placed cell of the base, so that detailed placement moves only the new ones
set locked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] $inst
    }
}
puts "eco: [dict size $locked] cells of the base locked"


source $::env(ECO_PATCH)

# Net of a reference: a new net by name, a port's net past its input buffer, or the net on a routed pin
set touched [dict create]
proc reference_net {kind args} {
    global block touched
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the routed database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
        }
    }
    dict set touched [$net getName] $net
    return $net
}

# Make the new cells and wire their logic
set new_cells {}
set unit_of [dict create]
foreach cell $eco_cells {
    lassign $cell name master unit
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: $name of $master not made" }
    lappend new_cells $inst
    dict set unit_of $name $unit
}
foreach connection $eco_connections {
    lassign $connection name pin kind
    set net [reference_net $kind {*}[lrange $connection 3 end]]
    [[$block findInst $name] findITerm $pin] connect $net
}
puts "eco: [llength $new_cells] cells made, [llength $eco_connections] pins joined"

# Move the changed points to their new cones
set left {}
foreach move $eco_moves {
    lassign $move name pin kind
    set iterm [[$block findInst $name] findITerm $pin]
    lappend left [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [reference_net $kind {*}[lrange $move 3 end]]
}

# Sweep the gates that the moves leave without a load, back to the registers, ports and macros
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
set swept {}
while {[llength $left]} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend swept "[$driver getName] [[$driver getMaster] getName]"
    dict unset locked [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    lappend left {*}$inputs
}
set stream [open $reports/eco_swept.txt w]
puts $stream [join $swept \n]
close $stream
puts "eco: [llength $swept] gates swept"

# Place each new cell at the middle of the pins it drives and reads, a few rounds, since new cells pull on each other
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $new_cells { dict set position [$inst getName] {} }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set name [[$other getInst] getName]
                if {[dict exists $position $name]} {
                    set place [dict get $position $name]
                    if {$place eq {}} continue
                } else {
                    set place [pin_place $other]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
# Keep each new cell within the region of its unit, the box of the unit's cells in the base
# The port gates are new, so they take the merge's box, the south band, where the muon pins come in.
set boxes [dict create]
foreach inst [dict values $locked] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq "u_merge_sort"} { set unit u_port_gate }
    if {$unit ni [dict values $unit_of]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $boxes $unit]} { dict set boxes $unit [list $x $y $x $y] }
    lassign [dict get $boxes $unit] x_min y_min x_max y_max
    dict set boxes $unit [list [expr {min($x, $x_min)}] [expr {min($y, $y_min)}] [expr {max($x, $x_max)}] [expr {max($y, $y_max)}]]
}
foreach inst $new_cells {
    set place [dict get $position [$inst getName]]
    if {$place eq {}} { set place $middle }
    set unit [dict get $unit_of [$inst getName]]
    if {[dict exists $boxes $unit]} {
        lassign [dict get $boxes $unit] x_min y_min x_max y_max
        lassign $place x y
        set place [list [expr {max($x_min, min($x, $x_max))}] [expr {max($y_min, min($y, $y_max))}]]
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
dict for {unit box} $boxes {
    puts "eco: cells of $unit within [lmap value $box {expr {$value / [$block getDbUnitsPerMicron]}}] um"
}

# Clock, reset and scan of each new register from the nearest routed register that shares them
proc nearest {inst names} {
    global block
    lassign [$inst getLocation] x y
    set best {}
    set distance 1e30
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    if {$best eq {}} { error "eco: no routed register near [$inst getName]" }
    return $best
}
proc reset_iterm {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "eco: [$inst getName] has no reset pin"
}
# The leaves of each clock group, by the place of the buffer that drives them
proc leaf_drivers {names} {
    global block
    set leaves [dict create]
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        set net [[$other findITerm CLK] getNet]
        if {[dict exists $leaves [$net getName]]} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {clkbuf_(8|16)$} [[$driver getMaster] getName]]} {
                dict set leaves [$net getName] [list {*}[$driver getLocation] $sinks 0]
            }
        }
    }
    return $leaves
}

# A new register joins the leaf whose buffer stands nearest, and stands within 40 um of that buffer, so that the
# leaf's wire and the arrival at its own registers barely change. Only leaves with a buffer of size 8 or 16 take
# new registers, at most 10 each and 16 registers in all: one buffer of size 4 with 16 registers gave 188 ps of
# clock slew at the typical corner, and a buffer of size 16 with 18 new ones gave 152 ps at an old register 274 um
# away, over sign-off's 150 ps.
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set most_sinks 16
set most_new 10
set leaf_groups [dict create]
set chain_links {}
foreach register $eco_registers {
    lassign $register name reset_pin reset_group clock_group
    set inst [$block findInst $name]
    set clock_names [dict get $eco_groups $clock_group]
    if {![dict exists $leaf_groups $clock_group]} { dict set leaf_groups $clock_group [leaf_drivers $clock_names] }

    # Take the nearest leaf and move the register to its buffer
    lassign [$inst getLocation] x y
    set leaf {}
    set distance 1e30
    dict for {net place} [dict get $leaf_groups $clock_group] {
        lassign $place leaf_x leaf_y sinks added
        if {$sinks >= $most_sinks || $added >= $most_new} continue
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set leaf $net
            set buffer $place
        }
    }
    if {$distance > $reach} {
        lassign $buffer leaf_x leaf_y
        set share [expr {double($reach) / $distance}]
        $inst setLocation [expr {int($leaf_x + ($x - $leaf_x) * $share)}] [expr {int($leaf_y + ($y - $leaf_y) * $share)}]
    }
    if {$leaf eq {}} { error "eco: no leaf of the clock has room for [$inst getName]" }
    lassign $buffer leaf_x leaf_y sinks added
    dict set leaf_groups $clock_group $leaf [list $leaf_x $leaf_y [expr {$sinks + 1}] [expr {$added + 1}]]
    set leaf [$block findNet $leaf]
    [$inst findITerm CLK] connect $leaf

    # The chain neighbour is the nearest routed register on the same leaf
    set on_leaf {}
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {[$iterm isInputSignal] && [$other findITerm SCD] ne "NULL" && ![dict exists $unit_of [$other getName]]} {
            lappend on_leaf [$other getName]
        }
    }
    set neighbour [nearest $inst $on_leaf]

    # Take the reset net of the nearest register on the same reset
    if {$reset_pin ne "-"} {
        set sibling [nearest $inst [dict get $eco_groups $reset_group]]
        [$inst findITerm $reset_pin] connect [[reset_iterm $sibling] getNet]
    }

    # Put the register into the chain ahead of its neighbour, so that the neighbour shifts from it
    set scan_in [$neighbour findITerm SCD]
    if {$scan_in eq "NULL"} { error "eco: [$neighbour getName] is not a scan flip-flop" }
    set previous [$scan_in getNet]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm Q] getNet]
    foreach net [list $previous [[$inst findITerm Q] getNet] [[$inst findITerm CLK] getNet]] {
        dict set touched [$net getName] $net
    }
    lappend chain_links "$name ahead of [$neighbour getName]"
}
set stream [open $reports/eco_chains.txt w]
puts $stream [join $chain_links \n]
close $stream
connect_supplies

# Legalize the new cells among the locked ones
detailed_placement
check_placement -verbose

# Repeat and repair only the new logic: every cell of the base and every net that the change does not touch stays
foreach inst [dict values $locked] { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 0 }
    }
}
set before [llength [$block getInsts]]
repair_design -max_wire_length 700 -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - $before}] repeaters and buffers added"

# Setup and hold of the new paths on estimated wires, with the same margins as the top's own repairs
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by the timing repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Route the touched nets again, then the antennas that the new wires make
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_limit
set antennas [check_antennas]
for {set round 1} {$antennas && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
    detailed_placement
    check_placement -verbose
    detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_limit
    set antennas [check_antennas]
    puts "eco: antenna round $round leaves $antennas nets"
}

# Setup and hold of the new paths again on extracted wires, still with the cells of the base left alone
# The port gates' registers stand on the south band's leaves, which the tree balances late, so the muon pins reach
# them with a short path for hold and, through the switch logic across the band, a long one for setup.
routed_timing_repair 0.2 0.05 $rules/rules.openrcx.sky130A.max.calibre $::route_limit
set antennas [check_antennas]
set markers [route_markers]

set status [open $reports/eco_status.txt w]
puts $status "violations $markers"
puts $status "antennas $antennas"
puts $status "cells [llength $new_cells]"
puts $status "swept [llength $swept]"
close $status

# Free the cells of the base again, fill and save
foreach inst [dict values $locked] {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
save_stage 7_eco
