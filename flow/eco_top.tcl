# Top ECO on the routed database
# Repairs setup, hold, slew and load on extracted wires, then the antennas and the router's last markers, each
# change routed again in place. The routed database stays as the route stage wrote it, and this stage writes its own.

set start 7_route
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $work/reports
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set block [ord::get_db_block]

set_routing_layers -signal met1-$top_layer -clock met4-$top_layer
foreach {layer adjustment} {met1 0.5 met2 0.3 met3 0.3 met4 0.3 met5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Count the router's markers and the antenna nets
proc route_counts {label} {
    set markers [route_markers]
    set antennas [check_antennas]
    puts "eco: $label: $markers router violations, $antennas antenna nets"
    return [list $markers $antennas]
}

# The fillers go, so that new cells find room, and come back at the end
remove_fillers

# Extraction of the slow corner by the open extractor that sign-off runs, from a DEF of the layout
proc signoff_extraction {} {
    write_def $::work/eco_signoff.def
    set ::env(EXTRACT_DEF) $::work/eco_signoff.def
    set ::env(EXTRACT_RULES) $::rules/rules.openrcx.sky130A.max.calibre
    set ::env(EXTRACT_SPEF) $::work/eco_signoff.slow.spef
    exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $::work/eco_signoff.log 2>@1
    read_spef -corner slow $::work/eco_signoff.slow.spef
}

# Skew across levels on sign-off's extraction
# The tree step balances its regions on placement estimates. Routed, the derivative's south region of 1.6 (43 sinks,
# fed over 958 um by a feed that gave up its double width in congestion) came some 0.3 ns later than that estimate,
# behind two delay cells that had balanced it to a region estimated later, and set the skew across levels at 0.884 ns
# against 0.8. So while the latest of the top's registers lies behind a region's delay cells and the skew across
# levels reads more than 0.75 ns, the region's delay cell nearest its feed comes out, up to two times. The skew is
# read at the slow corner, midway between the early and late derates (so the late arrival over 1.05), against the
# earliest partition register: the earliest tap plus the partition's earliest register latency.
proc clock_path_pads {pin} {
    set pads {}
    for {set step 0} {$step < 60} {incr step} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $drivers]} break
        set inst [get_property [lindex $drivers 0] full_name]
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        if {[string match clock_pad_* $inst] && ![string match clock_pad_top* $inst] && ![string match clock_pad_tree* $inst]} {
            lappend pads $inst
        }
        set inputs [get_pins -quiet $inst/A]
        if {![llength $inputs]} { set inputs [get_pins -quiet $inst/CLK] }
        if {![llength $inputs]} break
        set pin $inputs
    }
    return $pads
}
proc level_skew {} {
    set stream [open $::env(PARTITION_LATENCY)]
    while {[gets $stream line] >= 0} {
        lassign $line corner early late
        if {$corner eq "slow"} { set partition_early $early }
    }
    close $stream
    set tap 1e9
    foreach pin [get_pins u_part*/clk] { set tap [expr {min($tap, [get_property $pin arrival_max_rise] / 1.05)}] }
    set latest -1e9
    set latest_pin ""
    set registers [get_cells -filter "ref_name !~ sky130_fd_sc_hd__sdlclkp_* && ref_name != $::partition_cell && ref_name !~ sky130_sram_*" \
        [all_registers -edge_triggered -clock clk]]
    foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
        set arrival [expr {[get_property $pin arrival_max_rise] / 1.05}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    return [list [expr {$latest - $tap - $partition_early}] [get_full_name $latest_pin]]
}
for {set trim 1} {$trim <= 2} {incr trim} {
    signoff_extraction
    lassign [level_skew] skew pin
    set pads [clock_path_pads [get_pins $pin]]
    puts [format "eco: skew across levels on sign-off's extraction %.3f ns, latest register pin %s, %d delay cells on its path" \
        $skew $pin [llength $pads]]
    if {$skew <= 0.75 || ![llength $pads]} break
    global_route -start_incremental
    set inst [$block findInst [lindex $pads end]]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    # The tree's cells and nets are held against repairs, so the hold is lifted for the change and put back
    set net_held [$in_net isDoNotTouch]
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held
    }
    puts "eco: delay cell [$inst getName] taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch $net_held
    if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
    global_route -end_incremental
    detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
}

# Timing and electrical limits on extracted wires, at the maximum RC of the slow corner
# The slew and load repairs keep 10% in hand against the sign-off derates, and hold keeps 30 ps.
# Each round routes its changes in detail and cures the antennas that its changes make.
routed_timing_repair 0.05 0.03 $rules/rules.openrcx.sky130A.max.calibre $::route_repair

# Repair setup on sign-off's extraction
# The router's own extraction reads the top's long data wires and double-width clock trunks more kindly than the
# open extractor that sign-off runs, by 0.39 ns on the worst path of the derivative's first pass. So the slow
# corner is extracted again by that extractor from a DEF of the layout, and setup is repaired on it to the route
# stage's margin of 0.3 ns in up to three rounds.
proc signoff_setup_slack {} {
    signoff_extraction
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack]} { error "eco: unread worst slack: $text" }
    return $slack
}
proc signoff_setup_repair {label floor} {
    set margin 0.3
    set rounds 0
    for {set round 1} {1} {incr round} {
        set slack [signoff_setup_slack]
        puts "eco: setup worst slack on sign-off's extraction $label, before round $round: $slack ns"
        if {$slack >= $floor || $round > 3} break
        global_route -start_incremental
        repair_timing -setup -setup_margin $margin
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        detailed_route -or_seed 0 -output_drc $::reports/eco_drc.rpt -verbose 1 {*}$::route_again
        incr rounds
    }
    report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $::reports/eco_signoff_setup.txt
    return $rounds
}
signoff_setup_repair "after the timing repair" 0.3

# Slew and load once more, with 5% in hand, since sign-off's extraction reads up to 3% above the flow's
# On the routed top one net, a buffer into 400 um of wire and six diodes, was at 1.48 ns here and at 1.53 ns in
# sign-off, against a limit of 1.5 ns. The repair takes the detailed wires off the nets it changes, and the
# incremental global route gives them new guides for the detailed route below.
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.max.calibre {*}$::extract_for_repair
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental

# Give a clock tree buffer the next drive strength, whose larger input gate carries the wire
# The tree's cells are held against repairs, so a buffer cannot go in front of one; at the top a feed buffer's
# clkbuf_2 met a via4 ratio of 6.01 against 6.00, which one size up halves.
proc widen_clock_cell {inst} {
    if {![regexp {^(sky130_fd_sc_hd__clkbuf_)(\d+)$} [[$inst getMaster] getName] -> prefix size]} { return 0 }
    set sizes {1 2 2 4 4 8 8 16}
    if {![dict exists $sizes $size]} { return 0 }
    set master [[ord::get_db] findMaster $prefix[dict get $sizes $size]]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1

    # Route the cell's nets again, since its pins moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [$inst getName] widened to [$master getName] for the antenna rule"
    return 1
}

# Antennas that remain: metal bridges first, which add no cells, then diodes at the gates
# A met5 wire of up to 700 um into a small gate breaks the side-area rule even with diodes beside it, so before
# the third and fifth rounds such a gate or partition pin gets a buf_8 beside it, whose larger input carries the
# wire. The repair's own repeaters and load gates are not used: they came after the last slew repair and put a
# load gate straight on a port.
detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_bridges
lassign [route_counts "after bridges"] markers antennas
set index 0
for {set round 1} {$antennas && $round <= 6} {incr round} {
    if {$round == 3 || $round == 5} {
        check_antennas -report_file $reports/eco_antenna_left.rpt
        set stream [open $reports/eco_antenna_left.rpt]
        set pins {}
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\(} $line -> cell pin]} { lappend pins [list $cell $pin] }
        }
        close $stream
        global_route -start_incremental
        set scale [expr {double([$block getDbUnitsPerMicron])}]
        set held 0
        foreach entry [lsort -unique $pins] {
            lassign $entry cell pin
            if {![llength [get_pins -quiet $cell/$pin]]} { error "eco: no pin $cell/$pin for the antenna buffer" }
            set inst [$block findInst $cell]
            if {[$inst isDoNotTouch] && [widen_clock_cell $inst]} continue
            # A port's net is held against repairs, and a diode cannot protect a delay cell's small gate at the end of
            # a long one, so the hold is lifted for the buffer alone
            set net [get_nets -of_objects [get_pins $cell/$pin]]
            set port_net [[sta::sta_to_db_net $net] isDoNotTouch]
            if {$port_net} {
                unset_dont_touch $net
                incr held
            }
            set box [[sta::sta_to_db_pin [get_pins $cell/$pin]] getBBox]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $cell/$pin] \
                -location [list [expr {[$box xCenter] / $scale}] [expr {[$box yCenter] / $scale}]] \
                -buffer_name antenna_buffer_$index -net_name antenna_net_$index
            if {$port_net} { set_dont_touch $net }
            incr index
        }
        puts "eco: [llength [lsort -unique $pins]] gates behind a buffer for the antenna rule, $held of them on port nets"
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
    detailed_placement
    check_placement -verbose
    detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
    lassign [route_counts "after diode round $round"] markers antennas
}

# Put a buf_8 beside each gate pin, whose short net then takes the pin off the long wire
proc buffer_gate_pins {pins} {
    global block rule_buffers
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    foreach entry $pins {
        lassign $entry cell pin
        set load [get_pins -quiet $cell/$pin]
        if {![llength $load]} { error "eco: no pin $cell/$pin for the antenna buffer" }
        set inst [$block findInst $cell]
        if {[$inst isDoNotTouch] && [widen_clock_cell $inst]} {
            incr rule_buffers
            continue
        }

        # Lift a port net's hold for the buffer alone
        set net [get_nets -of_objects $load]
        set port_net [[sta::sta_to_db_net $net] isDoNotTouch]
        if {$port_net} { unset_dont_touch $net }
        set box [[sta::sta_to_db_pin $load] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load \
            -location [list [expr {[$box xCenter] / $scale}] [expr {[$box yCenter] / $scale}]] \
            -buffer_name rule_antenna_buffer_$rule_buffers -net_name rule_antenna_net_$rule_buffers
        if {$port_net} { set_dont_touch $net }
        incr rule_buffers
    }
}

# Cure the antenna nets of sign-off's rule, where ANTENNA_SIGNOFF_RULE is set
# Sign-off's check fails a macro pin that a via enters inside its shape, on the pin's own small gate area, where
# the router's check and repair pass it. A buffer beside the pin passes both, and the slew and load repairs below
# see it.
proc signoff_antenna_rounds {label} {
    global markers antennas
    for {set round 1} {$round <= 3} {incr round} {
        lassign [signoff_antenna_check $::reports/eco_antenna_signoff.rpt] rule_nets pins
        puts "eco: sign-off's antenna rule $label, round $round: $rule_nets antenna nets, [llength $pins] gate pins over the ratio"
        if {!$rule_nets} break
        if {![llength $pins]} { error "eco: sign-off's antenna rule lists $rule_nets nets but no pin over the ratio" }
        global_route -start_incremental
        buffer_gate_pins $pins
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        detailed_route -or_seed 0 -output_drc $::reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after sign-off's antenna rule, round $round"] markers antennas
        if {$antennas} {
            repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
            detailed_placement
            check_placement -verbose
            detailed_route -or_seed 0 -output_drc $::reports/eco_drc.rpt -verbose 1 {*}$::route_again
            lassign [route_counts "after diodes of sign-off's antenna rule, round $round"] markers antennas
        }
    }
}
if {[info exists ::env(ANTENNA_SIGNOFF_RULE)]} {
    source flow/antenna_check.tcl
    set rule_buffers 0
    signoff_antenna_rounds "after the diode rounds"
    puts "eco: $rule_buffers gates behind a buffer for sign-off's antenna rule"
}

# Slew and load once more, since the antenna rounds' bridges and buffers lengthen some wires
# After them a net of 660 um into an SRAM's data pin and a load gate of the route stage's antenna repair had a
# slew of 2.6 ns. The repair keeps 10% in hand, since one SRAM data pin repaired with 5% read 1.507 ns in
# sign-off. Its buffers can need diodes, and the diodes' load can break a limit again, so the two alternate until
# both are clean.
# Misses are counted on sign-off's extraction as well, where the released top of 1.6 first read an antenna
# buffer's inverter at 211.9 fF against 209.7 that the router's extraction left under the limit; the repair then
# runs on the router's extraction, with its 10% in hand.
proc limit_misses {} {
    signoff_setup_slack
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set misses [regexp -all {VIOLATED} $text]
    extract_parasitics -ext_model_file $::rules/rules.openrcx.sky130A.max.calibre {*}$::extract_for_repair
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    return [expr {$misses + [regexp -all {VIOLATED} $text]}]
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set misses [limit_misses]
    puts "eco: pass $pass: $misses pins over the slew or load limit, $antennas antenna nets"
    if {!$misses && !$antennas} break
    if {$misses} {
        global_route -start_incremental
        repair_design -slew_margin 10 -cap_margin 10
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after slew repair $pass"] markers antennas
    }
    if {$antennas} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
        detailed_placement
        check_placement -verbose
        detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after diode round of pass $pass"] markers antennas
    }
}

# Setup once more on sign-off's extraction, since the slew, load and antenna repairs after the first rounds
# lengthen some paths: on the stepped outline they put three more buffers on the merge's reset chain and took its
# recovery slack from +0.314 to -0.412 ns. Each pass repairs setup, then the antennas and limits that its
# changes break, until a pass changes nothing.
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed [signoff_setup_repair "after the last repairs, pass $pass" 0.1]
    lassign [route_counts "after the last setup repair, pass $pass"] markers antennas
    for {set round 1} {$antennas && $round <= 3} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
        detailed_placement
        check_placement -verbose
        detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after diodes of the last setup repair, pass $pass, round $round"] markers antennas
        incr changed
    }
    if {[info exists ::env(ANTENNA_SIGNOFF_RULE)]} {
        set before $rule_buffers
        signoff_antenna_rounds "after the last setup repair, pass $pass"
        incr changed [expr {$rule_buffers - $before}]
    }
    set misses [limit_misses]
    puts "eco: last repairs, pass $pass: $misses pins over the slew or load limit, $antennas antenna nets"
    if {$misses} {
        global_route -start_incremental
        repair_design -slew_margin 10 -cap_margin 10
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        detailed_route -or_seed 0 -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after the last slew repair, pass $pass"] markers antennas
        incr changed
    }
    if {!$changed && !$antennas} break
}

# Holes in the routing layers
# The kit's technology LEF gives the router the smallest enclosed area of met1 and met2 alone, while sign-off's DRC
# deck holds met3 to met5 to one too: the derivative of 1.6 first routed a hole of 0.151 um2 in met4, where a
# net's jog met its own via pad. scripts/find_holes.py lists such holes and the nets around them from a DEF of
# the layout. Those nets lose their wires and are routed again, with another seed each round, up to three rounds.
proc routing_holes {} {
    write_def $::work/eco_holes.def
    set lefs {}
    foreach lef $::env(MACRO_LEFS) { lappend lefs --lef $lef }
    catch {exec python3 scripts/find_holes.py --def $::work/eco_holes.def {*}$lefs} text
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^hole (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> layer x y area names]} {
            puts "eco: hole of $area um2 in $layer at $x $y, nets $names"
            lappend nets {*}$names
        } elseif {![string match "holes: *" $line]} {
            error "eco: unread line of the hole check: $line"
        }
    }
    return [lsort -unique $nets]
}
for {set round 1} {$round <= 3} {incr round} {
    set nets [routing_holes]
    if {![llength $nets]} break
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { error "eco: no signal net $name around a hole" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -or_seed $round -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
    lassign [route_counts "after the holes' round $round"] markers antennas
    if {$antennas} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
        detailed_placement
        check_placement -verbose
        detailed_route -or_seed $round -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::route_again
        lassign [route_counts "after diodes of the holes' round $round"] markers antennas
    }
}
set holes [llength [routing_holes]]
puts "eco: $holes nets around holes in the routing layers"

puts "eco: setup worst slack on sign-off's extraction at the end: [signoff_setup_slack] ns"

# Count the antenna nets of sign-off's rule after the last repairs
if {[info exists ::env(ANTENNA_SIGNOFF_RULE)]} {
    lassign [signoff_antenna_check $reports/eco_antenna_signoff.rpt] rule_nets pins
    puts "eco: sign-off's antenna rule: $rule_nets antenna nets, [llength $pins] gate pins over the ratio"
    incr antennas $rule_nets
}

# Write the counts that the make rule reads
set status [open $reports/eco_status.txt w]
puts $status "violations $markers"
puts $status "antennas $antennas"
puts $status "holes $holes"
close $status
check_antennas -report_file $reports/eco_antenna.rpt

filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
save_stage 7_eco
