# Partition views for the top

set start final
source flow/setup.tcl

set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

# Time the views on the routed partition, with the built tree and the corner's own parasitics
# The constraints are read again once the tree counts, and without the port drivers, which would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $work/final.$corner.spef
write_timing_model -corner $corner -library_name ${level}_$corner $out/$level.$corner.lib
puts "flow: wrote $out/$level.$corner.lib"

# Abstract with every routing layer blocked but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "flow: wrote $out/$level.lef"
}
