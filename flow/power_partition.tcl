# Partition power grid

set start 1_floorplan
source flow/setup.tcl

connect_supplies
set_voltage_domain -name Core -power VPWR -ground VGND

# Rails on met1 and straps on met4, which are the partition's power pins
# The top's met5 straps cross the met4 straps and feed them there.
define_pdn_grid -name partition -starts_with POWER -pins met4
add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer met4 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid partition -layers {met1 met4}
pdngen

# Keep the power pins on met4 alone, since the rails that end at the partition's edge become pin shapes too
set block [ord::get_db_block]
foreach name {VPWR VGND} {
    set removed 0
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met4"} {
                odb::dbBox_destroy $box
                incr removed
            }
        }
    }
    puts "power: $removed $name pin shapes off met4 removed"
}

check_power_grid -net VPWR
check_power_grid -net VGND
save_stage 2_power
