# Partition floorplan

source flow/setup.tcl
source flow/pins.tcl
suppress_message PPL 70

# Set the die of 570 by 860 um, with the rows over all of it
# At 530 by 790 um the first synthesis placed at 65%. The added width comes out of the top's east strip,
# and the added height is what the top can take within 7 mm2. The top keeps its own cells 5 um away.
set width 570.0
set height 860.0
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

# Place taps within 15 um of every cell
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
save_stage 1_floorplan
