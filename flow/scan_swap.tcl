# Scan flip-flops

set start 2_power
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flip-flop by its scan twin under the same name, pins and place, and join its scan enable
# SCD stays open until the chains are stitched by location after global placement.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master -> kind size]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} { error "scan: $master has no scan twin" }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    dict incr kinds "$master to [$twin getName]"
    incr swapped
}
dict for {swap count} $kinds { puts "scan: $count $swap" }
puts "scan: $swapped flip-flops swapped"
connect_supplies

report_design_area
save_stage 3_scan
