# Global placement and scan chains

set start 3_scan
source flow/setup.tcl

# Replace the netlist's and2_0 cells, which the constraints bar, by and2_1 of the same footprint
set replaced 0
foreach cell [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__and2_0"] {
    replace_cell $cell sky130_fd_sc_hd__and2_1
    incr replaced
}
puts "place: $replaced and2_0 cells replaced by and2_1"

# Spread the cells for routes, and at the top for timing too
# The partition is bound by area, so its timing is left to the repairs below, which spend less than the timed placer.
# Its target density stands just above its fill of about 60%, so that the cells cover the whole core and the
# routing demand is even.
if {$base eq "iso_partition"} {
    global_placement -routability_driven -density 0.62
} else {
    source flow/regions_top.tcl
    set density 0.60
    if {[info exists ::env(TOP_DENSITY)]} { set density $::env(TOP_DENSITY) }
    global_placement -timing_driven -routability_driven -density $density
}

# Stitch the chains by the places found
source flow/scan_stitch.tcl

# Buffer every port of the partition at its pin, scan ports included, so that no port meets logic directly
# and the wire from each pin stays short for the antenna rule
if {$base eq "iso_partition"} {
    buffer_ports
}

# Repair slew, load and fan-out, the scan enable's tree included
# At the top no wire runs longer than the specification's 700 um between repeaters, so that the slew stays within
# the limit and no net carries millimetres of metal into one gate.
estimate_parasitics -placement
if {$base eq "iso_partition"} {
    repair_design
} else {
    repair_design -max_wire_length 700
}

# Repair setup on the placed wires; hold waits for the clock tree
repair_timing -setup

# Put in the spare cell groups where the logic and its repeaters now stand
source flow/spares.tcl

report_design_area
save_stage 4_place
