# Diodes at the north edge's input buffers

# The top's wires from the broadcast band reach these pins over long met4 and met5 runs, which the top's router
# could not always repair at its side. Each such input therefore gets one diode beside its port buffer, which the
# abstract declares as the pin's diffusion area.
set block [ord::get_db_block]
set die [$block getDieArea]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} { continue }
    if {[[$term getBBox] yMax] < [$die yMax]} { continue }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match "*buf_*" [[$buffer getMaster] getName]]} { continue }

    # Put it east of the buffer and join it to the pin's net
    set diode [odb::dbInst_create $block $diode_master "port_diode_[string map {[ _ ] {}} [$term getName]]"]
    lassign [$buffer getLocation] x y
    $diode setOrient [$buffer getOrient]
    $diode setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr added
}
connect_supplies
puts "flow: $added diodes beside the north edge's input buffers"
