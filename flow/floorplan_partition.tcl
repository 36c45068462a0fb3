# Partition floorplan

source flow/setup.tcl
source flow/pins.tcl
suppress_message PPL 70

# Set the die of 570 by 860 um, with the rows over all of it
# At 530 by 790 um the first synthesis placed at 65%. The added width comes out of the top's east strip,
# and the added height is what the top can take within 7 mm2. The top keeps its own cells 5 um away.
# The two-lane derivative keeps the width, which its north pins need, and sets its own height.
set width 570.0
set height 860.0
if {[info exists ::env(PARTITION_WIDTH)]} { set width $::env(PARTITION_WIDTH) }
if {[info exists ::env(PARTITION_HEIGHT)]} { set height $::env(PARTITION_HEIGHT) }
initialize_floorplan -site unithd -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_tracks
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

# Clock pin
# The clock enters in the middle of the north edge, where the top's tree ends.
place_edge_pin clk north [expr {$width / 2}] met4

# North edge
# Each bank's broadcast word sits beside its need-mask bits, in bank order from the west,
# with control, configuration and test in the middle.
set banks [expr {[bus_width bc_data] / 32}]
set words [expr {[bus_width need_mask] / $banks}]
set north {}
for {set bank 0} {$bank < $banks} {incr bank} {
    if {$bank == $banks / 2} {
        lappend north {*}[ports_named {cfg_valid cfg_write cfg_addr cfg_wdata bc_valid bc_slot bc_map_good need_valid rst_n}]
        lappend north {*}[ports_named {scan_en test_mode part_id scan_in scan_out cfg_rdata cfg_ready}]
    }
    lappend north {*}[bus_slice bc_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]
    lappend north {*}[bus_slice need_mask [expr {$words * $bank}] [expr {$words * $bank + $words - 1}]]
}
spread_pins $north north 5 [expr {$width - 5}] {met2 met4}

# South edge
spread_pins [ports_named {mu_valid mu_data sort_valid sort_data}] south 5 [expr {$width - 5}] {met2 met4}

# Ring links
# Each ring output faces its neighbour's input at the same height, low on the edge for the wrap through the south band.
spread_pins [ports_named {ring_up_out_valid ring_up_out_first ring_up_out_data ring_up_in_valid ring_up_in_first ring_up_in_data}] east 20 140 met3
spread_pins [ports_named {ring_dn_in_valid ring_dn_in_first ring_dn_in_data ring_dn_out_valid ring_dn_out_first ring_dn_out_data}] west 20 140 met3

# Place taps within 15 um of every cell along both of its wells
# Rows that abut share a well, so the taps of the two rows alternate along it at half their pitch in one row.
# A pitch of 56 um in each row therefore keeps every well within 14 um of a tap, with half the taps of a 28 um pitch.
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 28.0
tapcell -distance $tap_distance -tapcell_master $tap_master

# Add taps at the row ends where a well runs further than half the tap distance past its last tap
# The checkerboard leaves the rows' ends uneven, and the bottom and top rows have no neighbour for their outer wells.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set tap_cell [[ord::get_db] findMaster $tap_master]
set reach [expr {round($tap_distance / 2 * $scale)}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} { dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}

# Tap x of the row nearest to one end
proc end_tap {row_y end} {
    set xs [lsort -integer [dict get $::taps $row_y]]
    expr {$end eq "west" ? [lindex $xs 0] : [lindex $xs end]}
}

# Place a tap at one end of a row
proc add_end_tap {row end} {
    lassign [$row getOrigin] x y
    if {$end eq "east"} { set x [expr {[[$row getBBox] xMax] - [$::tap_cell getWidth]}] }
    set tap [odb::dbInst_create $::block $::tap_cell "TAP_[string toupper $end]_[$row getName]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    dict lappend ::taps $y $x
}

set core [$block getCoreArea]
set added 0
foreach end {west east} {
    # Each well lies under one row at the core's bottom and top edges, and under two abutting rows elsewhere
    set wells [list [list [lindex $rows 0]]]
    for {set index 1} {$index < [llength $rows]} {incr index} {
        lappend wells [list [lindex $rows [expr {$index - 1}]] [lindex $rows $index]]
    }
    lappend wells [list [lindex $rows end]]
    foreach well $wells {
        set gaps [lmap entry $well {
            set x [end_tap [lindex $entry 1] $end]
            expr {$end eq "west" ? $x - [$core xMin] : [$core xMax] - $x - [$tap_cell getWidth]}
        }]
        if {[tcl::mathfunc::min {*}$gaps] <= $reach} continue
        set far [lindex $well [lsearch -exact $gaps [tcl::mathfunc::max {*}$gaps]]]
        add_end_tap [lindex $far 0] $end
        incr added
    }
}
puts "floorplan: $added taps added at the row ends"

report_design_area
save_stage 1_floorplan
