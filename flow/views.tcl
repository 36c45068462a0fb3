# Partition views for the top

set start 5_detail
source flow/setup.tcl

set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

# Time the views on the placed wires, with ideal clocks until the tree is built
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner $out/$level.$corner.lib
puts "flow: wrote $out/$level.$corner.lib"

# Abstract with every routing layer blocked but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "flow: wrote $out/$level.lef"
}
