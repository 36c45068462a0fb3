# Hand-off constraints of one mode

set start final
source flow/setup.tcl

set out $::env(OUT)
set mode $::env(MODE)
file mkdir $out

# Read the parasitics of both sign-off corners ahead of the constraints
# The port budgets then count from the register whose clock arrival on the extracted wires lies nearest the mean
# at both corners, and the written file names that register as each budget's reference pin.
foreach corner {slow fast} {
    read_spef -corner $corner $work/final.$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the constraints as the session holds them
write_sdc -digits 4 $out/$level.$mode.sdc
puts "handoff: wrote $out/$level.$mode.sdc"
