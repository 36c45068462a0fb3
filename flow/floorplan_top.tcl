# Top floorplan

source flow/setup.tcl
source flow/pins.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster $partition_cell]
set sram_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set partition_width [expr {[$partition_master getWidth] / double($scale)}]
set partition_height [expr {[$partition_master getHeight] / double($scale)}]
set sram_width [expr {[$sram_master getWidth] / double($scale)}]
set sram_height [expr {[$sram_master getHeight] / double($scale)}]

# Stack of the die from the south: the south band (muon feeds, merge), the partitions, the broadcast band,
# three SRAM rows around a write channel and a read channel, and the north strip (AHB-Lite bridge and pins).
# The partitions stand on the pitch of their met3 pins, so that these stay on the top's tracks.
# The north strip holds only the bridge's 167 registers beside the SRAMs' last row, so it gives up the 25 um
# that bring the outline under the die-area goal.
# The global route's congestion map sets the band heights. The merge of whole words first filled the
# south band's horizontal tracks, while the broadcast band uses two thirds of its own and the read channel holds
# only the read-side registers of rows 2 and 3, so the south band takes 40 um from each of the other two.
# The two-lane derivative sets its own heights from its congestion map, where it gives them.
set south_band 352.0
set broadcast_band 210.0
set write_channel 100.0
set read_channel 70.0
set north_strip 35.0
foreach {name variable} {SOUTH_BAND south_band BROADCAST_BAND broadcast_band WRITE_CHANNEL write_channel READ_CHANNEL read_channel NORTH_STRIP north_strip} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set step_y [expr {[[$tech findLayer met3] getPitch] / double($scale)}]
set partition_y [expr {ceil($south_band / $step_y) * $step_y}]
set row_1 [expr {$partition_y + $partition_height + $broadcast_band}]
set row_2 [expr {$row_1 + $sram_height + $write_channel}]
set row_3 [expr {$row_2 + $sram_height + $read_channel}]
set die_width 2460.0
set die_height [expr {$row_3 + $sram_height + $north_strip}]
puts [format "floorplan: die %.2f by %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Set the die, with the core a few sites inside it
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] -core_area [list 4.6 5.44 [expr {$die_width - 4.6}] [expr {$die_height - 5.44}]]
make_tracks
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

# Instances of one master, ordered by the number in their names
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(\d+)\D*$} [regsub {/u_sram$|\.u_sram$} [$inst getName] {}] -> number]} { error "floorplan: [$inst getName] has no number" }
        lappend found [list $number $inst]
    }
    return [lsort -integer -index 0 $found]
}

# Partitions
# The four copies stand in one row from x = 50 um, all upright, between the south band and the broadcast band.
# Each is put on the pitch of its met4 pins, and the step is rounded down, so that no channel is wider than 30 um.
# The derivative lowers partitions 0 to 2 into the south band, whose west part holds little more than the merge
# chain, so that the broadcast band over them grows by the step. The band's 390 broadcast nets and the
# configuration bus cross it from partition 0 to partition 3, and partition 3 keeps the full south band for the
# output register and pins at the east end.
set step_x [expr {[[$tech findLayer met4] getPitch] / double($scale)}]
set partitions [instances_of $partition_cell]
set pitch [expr {floor(($partition_width + 30.0) / $step_x) * $step_x}]
set x [expr {ceil(50.0 / $step_x) * $step_x}]
set step 0.0
if {[info exists ::env(PARTITION_STEP)]} { set step [expr {floor($::env(PARTITION_STEP) / $step_y) * $step_y}] }
foreach entry $partitions {
    lassign $entry number inst
    set y $partition_y
    if {$number < [llength $partitions] - 1} { set y [expr {$partition_y - $step}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "floorplan: partition %d at %.2f %.2f, channel %.2f um" $number $x $y [expr {$pitch - $partition_width}]]
    set x [expr {$x + $pitch}]
}

# SRAM array
# Three rows of four from x = 220 to 2410 um. Bank b takes column b / 3 (eta row modulo 4) and row b % 3
# (phi word modulo 3), so the banks run west to east in the order of the partitions' broadcast pins.
# Row 1 is mirrored with its read edge down onto the broadcast band, row 2 upright and row 3 mirrored,
# so that rows 1 and 2 share a write channel and rows 2 and 3 a read channel.
set sram_rows [list [list $row_1 MX] [list $row_2 R0] [list $row_3 MX]]
set banks [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set columns [expr {[llength $banks] / [llength $sram_rows]}]
# The array reaches to 50 um from the east edge, so that the channels between the columns are 90 um wide.
# With the array ending at 2260 um they were 40 um, the global route overflowed most in the channel between
# columns 1 and 2, which carries the bridge's and the scheduler's wires down to the broadcast band, and the
# detailed route kept 2,560 violations there and at the mouth of the channel between partitions 1 and 2 below
# it, while the east strip beside the SRAMs held almost no logic.
set sram_west 220.0
set sram_east 2410.0
set gap [expr {($sram_east - $sram_west - $columns * $sram_width) / ($columns - 1)}]
foreach entry $banks {
    lassign $entry bank inst
    set column [expr {$bank / [llength $sram_rows]}]
    lassign [lindex $sram_rows [expr {$bank % [llength $sram_rows]}]] y orientation
    set x [expr {round(($sram_west + $column * ($sram_width + $gap)) * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "floorplan: bank $bank at $x $y $orientation"
}

# Keep logic out of the gaps between the macros of a row, but let buffers in
foreach row $sram_rows {
    lassign $row y
    for {set column 1} {$column < $columns} {incr column} {
        set left [expr {$sram_west + $column * ($sram_width + $gap) - $gap}]
        create_blockage -region [list $left $y [expr {$left + $gap}] [expr {$y + $sram_height}]] -soft
    }
}

# Clock and reset at the south-west corner, beside the clock generator
place_edge_pin clk south 14 met4
place_edge_pin rst_n south 26 met2

# Muon ports under their partitions, each bit straight below the partition's own pin
foreach entry $partitions {
    lassign $entry number inst
    set origin [expr {[lindex [$inst getOrigin] 0] / double($scale)}]
    foreach port [ports_named [list mu${number}_valid mu${number}_data]] {
        set pin [[$inst getMaster] findMTerm [regsub "^mu$number" $port mu]]
        set box [$pin getBBox]
        place_edge_pin $port south [expr {$origin + [$box xCenter] / double($scale)}] met2
    }
    puts "pins: muons $number under partition $number"
}

# Calorimeter on the west edge beside the map writer
spread_pins [ports_named {calo_valid calo_first calo_data}] west $row_1 [expr {$row_3 + $sram_height}] met3

# Output on the east edge, low beside the last merge stage in the south band
# Over the partitions the top has only met5 across, so pins higher up would draw the output bus over partition 3.
# The pins go by bit, and within a bit by place, because stage B forms bit k of every place from bit k of its
# 16 entries. Each bit's logic then feeds eight neighbouring pins, where the order of places would spread it over
# the whole edge.
set places [expr {[bus_width out_data] / 64}]
set output_pins [list out_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    for {set place 0} {$place < $places} {incr place} { lappend output_pins "out_data\[[expr {64 * $place + $bit}]\]" }
}
spread_pins $output_pins east 10 420 met3
set above 0
foreach port $output_pins {
    foreach bpin [[$block findBTerm $port] getBPins] {
        if {[[$bpin getBBox] yMin] > $partition_y * $scale} { incr above }
    }
}
puts [format "pins: %d of %d output pins above the south band (%.2f um), beside partition %d" $above [llength $output_pins] \
    $partition_y [expr {[llength $partitions] - 1}]]

# Fabric side and test pins on the north edge, above the bridge
spread_pins [ports_named {hclk hresetn ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready ahb_rdata ahb_readyout ahb_resp}] north 900 1500 met2
spread_pins [ports_named {scan_en test_mode scan_in scan_out}] north 1520 1740 met2

# Cut the rows 5 um clear of every macro and place taps within 15 um of every cell
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 5 -halo_width_y 5

report_design_area
save_stage 1_floorplan
