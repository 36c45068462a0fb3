# Global placement and scan chains

set start 3_scan
source flow/setup.tcl

# Spread the cells for routes, and at the top for timing too
# The partition is bound by area, so its timing is left to the repairs below, which spend less than the timed placer.
if {$level eq "iso_partition"} {
    global_placement -routability_driven -density 0.70
} else {
    global_placement -timing_driven -routability_driven -density 0.60
}

# Stitch the chains by the places found
source flow/scan_stitch.tcl

# Repair slew, load and fan-out, the scan enable's tree included
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires; hold waits for the clock tree
repair_timing -setup

report_design_area
save_stage 4_place
