# Top power grid

set start 1_floorplan
source flow/setup.tcl

connect_supplies
set_voltage_domain -name Core -power VPWR -ground VGND

# Rails on met1, straps on met4 between the macros and on met5 over everything
# The met5 straps run out to the die's east and west edges, where the chip feeds them.
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid top -layer met5 -width 3.0 -pitch 60.0 -offset 35.0 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# The met5 straps join the SRAMs' vccd1 and vssd1 and the partitions' power pins, all on met4
define_pdn_grid -name sram -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8} -halo 5.0
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -macro -cells [list $partition_cell] -halo 5.0
add_pdn_connect -grid partition -layers {met4 met5}
pdngen

# Power pins at both ends of every met5 strap, as the chip's ring would feed them
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set width [expr {[$wire yMax] - [$wire yMin]}]
            foreach {left right} [list [$wire xMin] [expr {[$wire xMin] + $width}] [expr {[$wire xMax] - $width}] [$wire xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $left [$wire yMin] $right [$wire yMax]
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "power: $feeds feed pins on $name"
}

check_power_grid -net VPWR
check_power_grid -net VGND
save_stage 2_power
