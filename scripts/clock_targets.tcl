# Clock tree targets

set loading_only 1
source scripts/flat_timing.tcl

# Group of an instance or pin: the partition that holds it, or the level itself
proc group_of {name} {
    foreach instance $::partitions {
        if {[string match $instance/* $name]} { return $instance }
    }
    return $::level
}

# Edge at a register clock pin that launches its outputs, rise where no arc says otherwise
proc active_edge {pin} {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    return $active
}

# Early and late arrival of the clock at a pin as the given edge, counted from that clock edge at the source
proc clock_arrival {pin clock edge} {
    set times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} continue
        if {$name ne [get_name $clock]} continue
        set early [set ${edge}_early]
        set late [set ${edge}_late]
        if {$early eq "---"} continue
        set source [lindex $times [expr {$mark eq "v"}]]
        return [list [expr {$early - $source}] [expr {$late - $source}]]
    }
    error "targets: [get_name $clock] has no arrival at [get_full_name $pin]"
}

# Read the slew limits back from the constraints as read, rise and fall alike
set design_limit ""
set clock_limits {}
set channel [open $out/$session.sdc]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_max_transition\s+(.*)$} $line -> words] || [string match *-data_path* $words]} continue
    if {![regexp {(?:^|\s)([0-9.]+)\s} $words -> value]} continue
    if {[regexp {get_clocks \{?([^\]\}]+)\}?\]} $words -> names] && [string match *-clock_path* $words]} {
        foreach name $names {
            if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} { dict set clock_limits $name $value }
        }
    } elseif {[string match {*\[current_design\]*} $words]} {
        if {$design_limit eq "" || $value < $design_limit} { set design_limit $value }
    }
}
close $channel

set figures [open $out/$session.clock.txt w]
set details [open $out/$session.clock.rpt w]
puts $figures "session $session"

foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_name $clock]
    puts "targets: tracing $name"

    # Trace the tree from the clock's source through buffers, inverters, gates and clock gates to the sinks
    set seen [dict create]
    set tree {}
    set sinks {}
    set as_data {}
    set todo {}
    foreach source [get_property $clock sources] {
        dict set seen [get_full_name $source] 1
        lappend todo $source
    }
    while {[llength $todo]} {
        set todo [lassign $todo driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            set pin_name [get_full_name $pin]
            if {[dict exists $seen $pin_name] || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            dict set seen $pin_name 1
            lappend tree $pin
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend sinks $pin macro
            } elseif {[get_property $pin is_register_clock]} {
                lappend sinks $pin register
            } elseif {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} {
                lappend as_data $pin_name
            } else {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend tree $output
                    lappend todo $output
                }
            }
        }
        $pins finish
    }

    # Time each sink: midway between early and late for skew, late for insertion
    set registers [dict create]
    set macros [dict create]
    set insertion -1e9
    foreach {pin kind} $sinks {
        lassign [clock_arrival $pin $clock [active_edge $pin]] early late
        set insertion [expr {max($insertion, $late)}]
        set arrival [list [expr {($early + $late) / 2}] [get_full_name $pin]]
        if {$kind eq "macro"} {
            dict lappend macros all $arrival
        } else {
            dict lappend registers [group_of [get_full_name $pin]] $arrival
            dict lappend registers levels $arrival
        }
    }
    if {![dict exists $registers levels]} { error "targets: $name reaches no register" }
    puts $figures "$name.registers [llength [dict get $registers levels]]"
    puts $figures "$name.insertion_late_ns [format %.3f $insertion]"
    puts $figures "$name.clock_as_data [llength $as_data]"
    foreach pin $as_data { puts $details "$name reaches a data pin: $pin" }

    # Measure the spread of the arrivals in each group
    foreach {kind groups} [list register $registers macro $macros] {
        dict for {group arrivals} $groups {
            set sorted [lsort -real -index 0 $arrivals]
            lassign [lindex $sorted 0] earliest first
            lassign [lindex $sorted end] latest last
            set key [expr {$kind eq "macro" ? "$name.macros" : "$name.group.$group"}]
            puts $figures "$key.count [llength $sorted]"
            puts $figures "$key.earliest_ns [format %.3f $earliest]"
            puts $figures "$key.latest_ns [format %.3f $latest]"
            puts $figures "$key.skew_ns [format %.3f [expr {$latest - $earliest}]]"
            puts $details "$name $group $kind earliest [format %.3f $earliest] ns at $first"
            puts $details "$name $group $kind latest [format %.3f $latest] ns at $last"
        }
    }

    # Time the partition taps on the cells that each partition's clock pin drives
    # A hierarchical pin has no arrival of its own. The partition's wire from its pin to those cells is the same
    # in every copy, so the spread of the taps is that of the pins.
    foreach instance $partitions {
        set taps {}
        set pins [[get_nets -of_objects [get_pins $instance/clk]] connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            set pin_name [get_full_name $pin]
            if {[string match $instance/* $pin_name] && [dict exists $seen $pin_name] && ![get_property $pin is_hierarchical]
                && [get_property $pin direction] eq "input"} {
                lassign [clock_arrival $pin $clock rise] early late
                lappend taps [expr {($early + $late) / 2}]
                puts $details "$name tap $instance at $pin_name [format %.3f [lindex $taps end]] ns"
            }
        }
        $pins finish
        if {[llength $taps]} { puts $figures "$name.tap.$instance [format %.3f [tcl::mathfunc::max {*}$taps]]" }
    }

    # Compare the slew at every pin of the tree with the constraints' limit for the clock, or else their design-wide one
    if {[dict exists $clock_limits $name]} {
        set limit [dict get $clock_limits $name]
        set limit_from clock_path
    } elseif {$design_limit ne ""} {
        set limit $design_limit
        set limit_from design
    } else {
        set limit ""
        set limit_from none
    }
    set slews {}
    foreach pin $tree { lappend slews [list [get_property $pin slew_max] [get_full_name $pin]] }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    if {$limit ne ""} {
        foreach slew $slews { if {[lindex $slew 0] > $limit} { incr over } }
    }
    puts $figures "$name.tree_pins [llength $slews]"
    puts $figures "$name.slew_worst_ns [format %.3f [lindex $slews 0 0]]"
    puts $figures "$name.slew_worst_pin [lindex $slews 0 1]"
    puts $figures "$name.slew_limit_ns [expr {$limit eq "" ? "none" : $limit}]"
    puts $figures "$name.slew_limit_from $limit_from"
    puts $figures "$name.slew_over $over"
    foreach slew [lrange $slews 0 9] { puts $details "$name slew [format %.3f [lindex $slew 0]] ns at [lindex $slew 1]" }
}

# Count the hold buffers, which hold repair names hold1, hold2 and so on, against the cell area
# Fill and decap cells and the SRAMs stay out of the area, as in the design area that the flow reports.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [dict create]
set hold_area [dict create]
set hold_count [dict create]
foreach group [list $level {*}$partitions] {
    dict set cell_area $group 0.0
    dict set hold_area $group 0.0
    dict set hold_count $group 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set inst_name [$inst getName]
    set group [group_of $inst_name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set cell_area $group [expr {[dict get $cell_area $group] + $area}]
    if {[regexp {(?:^|/)hold[0-9]+$} $inst_name]} {
        dict set hold_area $group [expr {[dict get $hold_area $group] + $area}]
        dict incr hold_count $group
    }
}
dict for {group area} $cell_area {
    puts $figures "hold.$group.buffers [dict get $hold_count $group]"
    puts $figures "hold.$group.buffer_area_um2 [format %.2f [dict get $hold_area $group]]"
    puts $figures "hold.$group.cell_area_um2 [format %.2f $area]"
}

close $details
close $figures
puts "targets: wrote $out/$session.clock.txt"
