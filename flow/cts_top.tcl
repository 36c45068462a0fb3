# Top clock tree

set start 5_detail
source flow/setup.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set reports $work/reports

proc microns {value} { expr {$value / double($::scale)} }
proc units {value} { expr {round($value * $::scale)} }

# Make a clock buffer at a place, driven by one net and driving a new one
# The net takes a name of its own, since a netlist cannot give an instance and a net the same name.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::tree_cells $inst
    return $output
}

# Partition clock pins, west to east
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_cell} continue
    set pin [[$inst findITerm clk] getBBox]
    lappend taps [list [microns [$pin xCenter]] [microns [$pin yMax]] $inst]
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] != 4} { error "cts: [llength $taps] partitions, not 4" }
set partition_top [lindex $taps 0 1]

# H-tree geometry
# The root stands in the broadcast band midway between the outer taps, and each first branch midway between its
# two taps, so that every tap is reached through the same cells over the same length of wire. They stand 100 um
# above the partitions, clear of the crowded rows of partition pins at the mouths of the channels.
set tree_y [expr {$partition_top + 100.0}]
set root_x [expr {([lindex $taps 0 0] + [lindex $taps 3 0]) / 2.0}]
set west_x [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2.0}]
set east_x [expr {([lindex $taps 2 0] + [lindex $taps 3 0]) / 2.0}]
puts [format "cts: root at %.1f %.1f um, branches at %.1f and %.1f um" $root_x $tree_y $west_x $east_x]

# Take the top's own sinks off the corner clock net, which keeps the port and the partition pins
set clock_net [$block findNet clk]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::partition_cell} { lappend top_sinks $iterm }
}
foreach iterm $top_sinks { $iterm disconnect }
foreach tap $taps { [[lindex $tap 2] findITerm clk] disconnect }
puts "cts: [llength $top_sinks] top sinks on the corner clock"

# Trunk from the corner pin to the root
# It runs up the margin west of partition 0 and then east along the broadcast band. Each buffer drives up to
# 850 um of met4 or met5, which keeps the slew under 0.2 ns, since a stage costs some 0.3 ns at the slow corner.
set tree_cells {}
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set trunk_x 20.0
set net $clock_net
set points {}
set rise [expr {$tree_y - [microns [$port_box yMax]]}]
set steps [expr {int(ceil($rise / 850.0))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $trunk_x [expr {[microns [$port_box yMax]] + $rise * $step / $steps}]]
}
set run [expr {$root_x - $trunk_x}]
set steps [expr {int(ceil($run / 850.0))}]
for {set step 1} {$step < $steps} {incr step} {
    lappend points [list [expr {$trunk_x + $run * $step / $steps}] $tree_y]
}
set index 0
foreach point $points {
    set net [clock_buffer clock_trunk_$index sky130_fd_sc_hd__clkbuf_16 {*}$point $net]
    incr index
}
puts "cts: trunk of $index buffers"

# Root and first branches, which drive two partition pins each over equal wires
set root_net [clock_buffer clock_root sky130_fd_sc_hd__clkbuf_16 $root_x $tree_y $net]
set west_net [clock_buffer clock_branch_west sky130_fd_sc_hd__clkbuf_16 $west_x $tree_y $root_net]
set east_net [clock_buffer clock_branch_east sky130_fd_sc_hd__clkbuf_16 $east_x $tree_y $root_net]
foreach tap $taps branch [list $west_net $west_net $east_net $east_net] {
    [[lindex $tap 2] findITerm clk] connect $branch
}

# Top sinks behind their own tree from the root
# clock_top drives one root buffer for each region of the top's sinks, and each region gets a tree of its own.
# One tree over the whole die was balanced to the merge's gated trees in the south band and came out 5 ns deep
# everywhere. Region by region, only the south band waits for those gates.
set top_net [odb::dbNet_create $block clock_top_sinks]
$top_net setSigType CLOCK
set top_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_top]
$top_root setLocation [units $root_x] [units [expr {$tree_y + 20.0}]]
$top_root setPlacementStatus PLACED
[$top_root findITerm A] connect $root_net
[$top_root findITerm X] connect $top_net
lappend tree_cells $top_root

# Region of a sink: the south band, the broadcast band and the channels west or east of the root, and the SRAM
# rows and north strip in four columns
# The south band ends under the nearest partition, since the derivative steps partitions 0 to 2 down.
set partition_bottoms {}
foreach tap $taps {
    set box [[lindex $tap 2] getBBox]
    lappend partition_bottoms [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
}
proc partition_bottom {x} {
    set nearest 1e9
    foreach entry $::partition_bottoms {
        lassign $entry left right bottom
        set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found $bottom
        }
    }
    return $found
}
set sram_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set sram_bottom [expr {min($sram_bottom, [microns [[$inst getBBox] yMin]])}]
    }
}
set die_width [microns [[$block getDieArea] xMax]]
proc sink_region {x y} {
    if {$y < [partition_bottom $x]} { return south }
    if {$y < $::sram_bottom} { return [expr {$x < $::root_x ? "band_west" : "band_east"}] }
    return "north_[expr {min(3, int(4.0 * $x / $::die_width))}]"
}
set regions [dict create]
foreach iterm $top_sinks {
    set box [$iterm getBBox]
    dict lappend regions [sink_region [microns [$box xCenter]] [microns [$box yCenter]]] $iterm
}

# Put each region's root buffer at the middle of its sinks, fed from clock_top by a buffer beside it
# A feed longer than 1,200 um gets a second buffer halfway, along the broadcast band first and then north or south,
# so that no stage drives more than about 250 fF of wire.
set region_nets {}
set region_roots [dict create]
set top_x [expr {$root_x}]
set top_y [expr {$tree_y + 20.0}]
dict for {region iterms} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
        set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
    }
    set count [llength $iterms]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set feed [clock_buffer clock_feed_${region}_0 sky130_fd_sc_hd__clkbuf_16 $top_x [expr {$top_y + 10.0}] $top_net]
    set run [expr {abs($x - $top_x)}]
    set rise [expr {abs($y - $top_y)}]
    if {[info exists ::env(CLOCK_FEED_SPAN)]} {
        # The derivative's feeds get a buffer every CLOCK_FEED_SPAN um along the band and then north or south,
        # since the routed clock wires carried 30 to 70% more capacitance than the placement's estimate, and the
        # two longest feeds, of some 1,800 um with one buffer halfway, came out 0.3 ns later than the regions
        # balanced to them.
        set stages [expr {int(ceil(($run + $rise) / $::env(CLOCK_FEED_SPAN)))}]
        for {set stage 1} {$stage < $stages} {incr stage} {
            set along [expr {($run + $rise) * $stage / $stages}]
            if {$along <= $run} {
                set point [list [expr {$top_x + ($x > $top_x ? $along : -$along)}] $top_y]
            } else {
                set point [list $x [expr {$top_y + ($y > $top_y ? 1 : -1) * ($along - $run)}]]
            }
            set feed [clock_buffer clock_feed_${region}_$stage sky130_fd_sc_hd__clkbuf_16 {*}$point $feed]
        }
    } elseif {$run + $rise > 1200.0} {
        set half [expr {($run + $rise) / 2.0}]
        if {$half <= $run} {
            set middle [list [expr {$top_x + ($x > $top_x ? $half : -$half)}] $top_y]
        } else {
            set middle [list $x [expr {$top_y + ($y > $top_y ? 1 : -1) * ($half - $run)}]]
        }
        set feed [clock_buffer clock_feed_${region}_1 sky130_fd_sc_hd__clkbuf_16 {*}$middle $feed]
    }
    set net [clock_buffer clock_region_$region sky130_fd_sc_hd__clkbuf_16 $x $y $feed]
    foreach iterm $iterms { $iterm connect $net }
    lappend region_nets [$net getName]
    dict set region_roots $region clock_region_$region
    puts [format "cts: region %s, %d sinks, root at %.1f %.1f um, fed over %.0f um" $region $count $x $y [expr {$run + $rise}]]
}

# Legalize the tree's cells and hold them
detailed_placement
foreach inst $tree_cells { $inst setPlacementStatus LOCKED }

# Leaf trees of the top's sinks and of the fabric clock
# The trees behind the clock gates are built first, so that the trees above them are balanced to their delay.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "cts: trees behind [llength $gated_nets] clock gates"
if {![info exists ::clock_tree_options]} { set ::clock_tree_options {} }
set tree_cells_options [list -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
clock_tree_synthesis {*}$::clock_tree_options -clk_nets $gated_nets {*}$tree_cells_options
clock_tree_synthesis {*}$::clock_tree_options -clk_nets [concat $region_nets hclk] {*}$tree_cells_options

report_cts -out_file $reports/cts.txt

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Mean clock arrival at a set of pins at the slow corner, with the earliest and latest
proc mean_arrival {pins} {
    set sum 0.0
    set ::earliest 1e9
    set ::latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set ::earliest [expr {min($::earliest, $arrival)}]
        set ::latest [expr {max($::latest, $arrival)}]
    }
    expr {$sum / [llength $pins]}
}

set pad_cells {}
# Balance the regions of the top to the latest of them
# Delay cells go in ahead of each earlier region's root until its registers' mean arrival at the slow corner is
# within 0.1 ns of the latest region's.
set registers [get_cells -quiet -filter "ref_name !~ sky130_fd_sc_hd__sdlclkp_* && ref_name != $::partition_cell" [all_registers -edge_triggered -clock clk]]
set region_pins [dict create]
foreach cell $registers {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict lappend region_pins [sink_region [microns $x] [microns $y]] $pin
    }
}
set region_arrival [dict create]
dict for {region pins} $region_pins { dict set region_arrival $region [mean_arrival $pins] }
set target -1e9
dict for {region arrival} $region_arrival {
    puts [format "cts: region %s before balancing at %.3f ns" $region $arrival]
    if {$arrival > $target} {
        set target $arrival
        set latest_region $region
    }
}
puts [format "cts: latest region %s at %.3f ns" $latest_region $target]
set region_pads 0
dict for {region pins} $region_pins {
    if {![dict exists $region_roots $region]} continue
    set load [get_pins [dict get $region_roots $region]/A]
    for {set pad 0} {$pad < 8} {incr pad} {
        set lag [expr {$target - [mean_arrival $pins]}]
        if {$lag < 0.1} break
        set pad_cell [expr {$lag > 0.9 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_2"}]
        set root_box [[[ord::get_db_block] findInst [dict get $region_roots $region]] getBBox]
        set cell [insert_buffer -buffer_cell $pad_cell -load_pins $load \
            -location [list [microns [$root_box xMin]] [microns [$root_box yMin]]] \
            -buffer_name clock_pad_$region -net_name clock_pad_${region}_net]
        set load [get_pins [get_full_name $cell]/A]
        lappend pad_cells [get_full_name $cell]
        incr region_pads
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "cts: region %s at %.3f ns" $region [mean_arrival $pins]]
}
puts "cts: $region_pads delay cells to balance the regions"

# Balance the top's tree and the partitions' registers
# The partitions' registers see the tap's arrival and their own tree, which the partition's final stage records.
# Delay cells go in at the root of the earlier side, the top's tree or both first branches, until the means of
# the two sides' register arrivals at the slow corner are within half a cell's delay.
set stream [open $::env(PARTITION_LATENCY)]
set partition_latency [dict create]
while {[gets $stream line] >= 0} {
    lassign $line corner early late
    dict set partition_latency $corner [expr {($early + $late) / 2.0}]
}
close $stream
set tap_pins [lmap tap $taps {get_pins "[[lindex $tap 2] getName]/clk"}]
set register_pins [get_pins -of_objects $registers -filter "is_clock == 1"]
set top_loads [list [get_pins clock_top/A]]
set branch_loads [list [get_pins clock_branch_west/A] [get_pins clock_branch_east/A]]
set pads 0
set side 0
set step 0.0
while {1} {
    set top_arrival [mean_arrival $register_pins]
    puts [format "cts: top registers from %.3f to %.3f ns" $::earliest $::latest]
    set partition_arrival [expr {[mean_arrival $tap_pins] + [dict get $partition_latency slow]}]
    set missing [expr {$partition_arrival - $top_arrival}]
    puts [format "cts: top registers at %.3f ns, partition registers at %.3f ns" $top_arrival $partition_arrival]
    if {$side == 0} { set side [expr {$missing > 0 ? 1 : -1}] }
    # The derivative's levels end within LEVEL_BALANCE_MARGIN, since half a cell's delay left 0.19 ns between them.
    if {[info exists ::env(LEVEL_BALANCE_MARGIN)]} {
        if {$missing * $side < $::env(LEVEL_BALANCE_MARGIN) || $pads >= 40} break
    } elseif {$missing * $side < max(0.03, $step / 2.0) || $pads >= 40} break
    set before $missing
    # The delay cell adds some 0.9 ns at the slow corner, so a smaller gap takes a buffer, as between the regions
    set pad_cell [expr {abs($missing) > 0.9 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_2"}]
    if {$missing > 0} {
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $top_loads -location [list $root_x [expr {$tree_y + 20.0}]] \
            -buffer_name clock_pad_top -net_name clock_pad_top_net]
        set top_loads [list [get_pins [get_full_name $pad]/A]]
    } else {
        # The first cell drives the wires to both branches, so it is as strong as the root
        if {[llength $branch_loads] > 1} { set pad_cell sky130_fd_sc_hd__clkbuf_16 }
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $branch_loads -location [list $root_x [expr {$tree_y - 10.0}]] \
            -buffer_name clock_pad_tree -net_name clock_pad_tree_net]
        set branch_loads [list [get_pins [get_full_name $pad]/A]]
    }
    lappend pad_cells [get_full_name $pad]
    incr pads
    detailed_placement
    estimate_parasitics -placement
    set top_arrival [mean_arrival $register_pins]
    set partition_arrival [expr {[mean_arrival $tap_pins] + [dict get $partition_latency slow]}]
    set step [expr {abs($before - ($partition_arrival - $top_arrival))}]
}
puts "cts: $pads delay cells to balance the levels"
set_dont_touch [get_cells [concat [lmap inst $tree_cells {$inst getName}] $pad_cells]]

# Report the tap arrivals at both corners
set stream [open $reports/tap_arrivals.txt w]
puts $stream "Clock arrival at the partition taps, ns"
foreach corner {slow fast} {
    foreach pin $tap_pins {
        set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
        puts $stream [format "%-5s %-14s %.3f" $corner [get_full_name $pin] $arrival]
    }
}
close $stream

# Repair slew, load and wire length, then setup and hold at both corners on the built tree
repair_design -max_wire_length 700
repair_timing -setup
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
puts "cts: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair"
detailed_placement
check_placement -verbose
save_stage 6_cts

# Time the tree and the repaired paths
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/cts_hold.txt
foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 3}
    "setup total negative slack" {report_tns -max -digits 3}
    "hold worst slack" {report_worst_slack -min -digits 3}
    "cell area" {report_design_area}
} {
    with_output_to_variable text $command
    puts "flow: $label: [string trim $text]"
}
