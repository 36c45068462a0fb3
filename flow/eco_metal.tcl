# Metal-only ECO of the routed top
# Wires the patch that scripts/spare_map.py maps onto spare cells into the routed database. No cell is made,
# moved, sized or removed, fill and decap included, so the base layers stay as they are; only the touched nets
# are routed again.

set start 0_routed
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $work/reports
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal met1-$top_layer -clock met4-$top_layer
foreach {layer adjustment} {met1 0.5 met2 0.3 met3 0.3 met4 0.3 met5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Record every cell's master, place, orientation and status, to compare at the end
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}
set before [cell_places]
puts "eco: [dict size $before] cells recorded"

# Find a cell by its name in the patch, which the database may hold with escaped brackets
proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no cell $name in the routed database" }
    return $inst
}

# Net of a reference: a new net, the net on a routed pin, a port's net past its input buffer, or the tie net of
# the spare's own group
set touched [dict create]
proc reference_net {spare kind args} {
    global block touched
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
        }
        pin {
            lassign $args name pin
            set net [[[find_instance $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        tie {
            if {![regexp {^spare_([a-z]+)_([0-9]+)_} $spare -> region group]} { error "eco: $spare is no spare" }
            set net [$block findNet spare_${region}_${group}_[lindex $args 0]]
            if {$net eq "NULL"} { error "eco: no tie net of the group of $spare" }
        }
    }
    dict set touched [$net getName] $net
    return $net
}

# Move a pin to another net, and return the nets to route again
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set nets [list $net]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
        lappend nets $old
    }
    dict set touched [$net getName] $net
    $net setDoNotTouch 0
    $iterm connect $net
    return $nets
}

global_route -start_incremental

source $::env(ECO_PATCH)

# Take each spare off the tie net and onto the patch's nets; the spares keep their dont_touch afterwards
set used {}
foreach cell $metal_cells {
    lassign $cell spare source master
    set inst [find_instance $spare]
    if {[[$inst getMaster] getName] ne $master} { error "eco: $spare is no $master" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isSequential]} {
            error "eco: $spare is in use already"
        }
    }
    $inst setDoNotTouch 0
    lappend used $inst
}
foreach connection $metal_pins {
    lassign $connection spare pin kind
    move_pin [find_instance $spare] $pin [reference_net $spare $kind {*}[lrange $connection 3 end]]
}
foreach move $metal_moves {
    lassign $move name pin kind
    move_pin [find_instance $name] $pin [reference_net $name $kind {*}[lrange $move 3 end]]
}
puts "eco: [llength $used] spares wired, [llength $metal_pins] spare pins and [llength $metal_moves] changed points moved"

# Destroy the wires of the touched nets, so that the router takes them from the new pins
set ::metal_route_options {}
if {[info exists ::env(METAL_ECO_HOOK)]} { source $::env(METAL_ECO_HOOK) }
proc reroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -or_seed 0 -output_drc $::reports/eco_drc.rpt -verbose 1 {*}$::route_limit {*}$::metal_route_options
}
reroute [dict values $touched]
set stream [open $reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# Nearest free spare of some masters to a point: gates, buffers and delay cells with an open output, diodes open
proc free_spare {masters x y} {
    global block
    set best {}
    set distance 1e30
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $masters} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {([$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "DIODE") && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} continue
        lassign [$inst getLocation] spare_x spare_y
        set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq {}} { error "eco: no free spare of $masters is left" }
    return $best
}

# Cure an antenna that the bridges leave with a spare diode of the nearest group, at the net's first gate input
set diodes {}
for {set round 1} {$round <= 3} {incr round} {
    set violating {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [check_antennas -net $name]} { lappend violating $net }
    }
    puts "eco: antenna round $round finds [llength $violating] nets"
    if {![llength $violating]} break
    global_route -start_incremental
    foreach net $violating {
        set gate {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                set gate $iterm
                break
            }
        }
        if {$gate eq {}} { error "eco: antenna net [$net getName] has no gate input" }
        lassign [$gate getAvgXY] found x y
        set diode [free_spare sky130_fd_sc_hd__diode_2 $x $y]
        $diode setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        lappend diodes "[$diode getName] [$net getName]"
        lappend used $diode
    }
    reroute $violating
}
set stream [open $reports/eco_diodes.txt w]
puts $stream [join $diodes \n]
close $stream

# Hold on the patch's flip-flop inputs and changed points, on extracted wires at the fast corner
# A path under the margin gets a spare delay cell of the nearest group ahead of its pin, and is routed again.
set hold_margin 0.05
set delays {}
set endpoints {}
foreach connection $metal_pins {
    lassign $connection spare pin
    set inst [find_instance $spare]
    if {[[$inst getMaster] isSequential]} { lappend endpoints [list $inst $pin] }
}
foreach move $metal_moves {
    lassign $move name pin
    lappend endpoints [list [find_instance $name] $pin]
}
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.min.calibre {*}$::extract_faults
set repaired {}
foreach endpoint $endpoints {
    lassign $endpoint inst pin
    set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
    puts "eco: hold slack at [$inst getName]/$pin: $slack ns"
    if {$slack eq "" || $slack >= $hold_margin} continue
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set delay [free_spare sky130_fd_sc_hd__dlygate4sd3_1 $x $y]
    $delay setDoNotTouch 0
    set net [$iterm getNet]
    if {![llength $repaired]} { global_route -start_incremental }
    set delayed [odb::dbNet_create $block eco_delayed[llength $delays]]
    lappend repaired {*}[move_pin $delay A $net] {*}[move_pin $delay X $delayed] {*}[move_pin $inst $pin $delayed]
    lappend delays "[$delay getName] [$inst getName]/$pin $slack"
    lappend used $delay
}
if {[llength $repaired]} { reroute [lsort -unique $repaired] }
set stream [open $reports/eco_delays.txt w]
puts $stream [join $delays \n]
close $stream

# Slew and load on extracted wires at the maximum RC, with 10% in hand on the slew, since sign-off's extraction reads
# up to 8% more load than this one on some nets
# The router lengthens some neighbours of the nets that it routes again, and one such net, a buf_2 into 600 um of
# wire, read 199.8 fF in sign-off against a limit of 198.7. The driver of a net over a limit gets the nearest free
# spare buffer beside it, which takes the net's loads, and the net is routed again.
# Sign-off's extraction can read more than this margin above the stage's, so the nets that sign-off found over a
# limit are listed (ECO_LIMIT_NETS, one net and its reason a line) and get their buffer in the first round.
set slew_limit 1.35
set_max_transition $slew_limit [current_design]
set buffered {}
set listed {}
if {[info exists ::env(ECO_LIMIT_NETS)]} {
    set stream [open $::env(ECO_LIMIT_NETS)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set name [lindex $line 0]
        if {[$block findNet $name] eq "NULL"} { error "eco: no net $name, which ECO_LIMIT_NETS lists" }
        lappend listed $name
    }
    close $stream
}
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.max.calibre {*}$::extract_faults
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    if {$round == 1} {
        foreach name $listed {
            foreach driver [[$block findNet $name] getITerms] {
                if {[$driver isOutputSignal]} { dict set drivers $name $driver }
            }
        }
    }
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set iterm [[find_instance [string map {\\ {}} $name]] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { dict set drivers [$net getName] $driver }
        }
    }
    puts "eco: limit round $round finds [dict size $drivers] nets over the slew or load limit or listed"
    if {![dict size $drivers]} break
    global_route -start_incremental
    set changed {}
    dict for {name driver} $drivers {
        set net [$block findNet $name]
        lassign [$driver getAvgXY] found x y
        set buffer [free_spare {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8} $x $y]
        $buffer setDoNotTouch 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set driven [odb::dbNet_create $block eco_limit[llength $buffered]]
        lappend changed {*}[move_pin $buffer A $net] {*}[move_pin $buffer X $driven]
        foreach iterm $loads {
            lappend changed {*}[move_pin [$iterm getInst] [[$iterm getMTerm] getName] $driven]
        }
        lappend buffered "[$buffer getName] [[$driver getInst] getName] [$net getName]"
        lappend used $buffer
    }
    reroute [lsort -unique $changed]
}
set_max_transition 1.5 [current_design]
set stream [open $reports/eco_buffers.txt w]
puts $stream [join $buffered \n]
close $stream

# Count what the route leaves on the whole die
set markers [detailed_route_num_drvs]
set antennas [check_antennas]
puts "eco: $markers router violations, $antennas antenna nets"

# Keep every spare under dont_touch again
foreach inst $used { $inst setDoNotTouch 1 }

# Compare every cell with its record; any change would reach the base layers
set changed {}
set after [cell_places]
dict for {name place} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $place} {
        lappend changed "$name was $place, is [dict get $after $name]"
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} { lappend changed "$name added: $place" }
}
set stream [open $reports/eco_cells_changed.txt w]
puts $stream [join $changed \n]
close $stream
if {[llength $changed]} { error "eco: [llength $changed] cells changed, see $reports/eco_cells_changed.txt" }
puts "eco: every one of [dict size $after] cells in its place, as recorded"

set status [open $reports/eco_status.txt w]
puts $status "violations $markers"
puts $status "antennas $antennas"
puts $status "spares [llength $used]"
puts $status "cells_changed [llength $changed]"
puts $status "nets_touched [dict size $touched]"
close $status

connect_supplies
save_stage 7_eco
