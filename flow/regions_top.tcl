# Top placement regions

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::scale)} }
proc units {value} { expr {round($value * $::scale)} }

# Instances whose names, read without the netlist's escapes, match a pattern
proc instances_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# Area of a set of cells in um2
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Fence a set of instances into a box, which other cells may share
proc fence {name box insts} {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [units $left] [units $bottom] [units $right] [units $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "regions: %s, %d cells of %.0f um2 in %.1f %.1f %.1f %.1f um" $name [llength $insts] [cell_area $insts] $left $bottom $right $top]
}

# Top of the partition row, under the broadcast band
set partition_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_cell} {
        set partition_top [expr {max($partition_top, [microns [[$inst getBBox] yMax]])}]
    }
}

# Merge stays free
# A region keeps every other cell out of its box, so fences for the merge's slices pushed the rank stage and the
# repair buffers of the band out into the channels and the broadcast band. Left free, the placer lines the slices
# up from west to east, those of partitions 0 and 1 under partition 1 and the others under their own partitions.

# Read side of each bank
# The read-side register, its clock gate and the bank's read address stand in a strip along the macro's read edge,
# where dout1 leaves. The broadcast registers of a column stand low in the broadcast band under the column, next to
# the partitions' broadcast pins.
set read_depth 20.0
set columns [dict create]
foreach bank_inst [instances_matching {^u_bank\d+\.u_sram$}] {
    regexp {^u_bank(\d+)} [$bank_inst getName] -> bank
    set left 1e9
    set right -1e9
    foreach iterm [$bank_inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set left [expr {min($left, [microns [$box xMin]])}]
        set right [expr {max($right, [microns [$box xMax]])}]
        set pin_y [microns [$box yMin]]
    }
    set macro [$bank_inst getBBox]
    if {$pin_y - [microns [$macro yMin]] < [microns [$macro yMax]] - $pin_y} {
        set edge [microns [$macro yMin]]
        set box [list $left [expr {$edge - $read_depth}] $right $edge]
    } else {
        set edge [microns [$macro yMax]]
        set box [list $left $edge $right [expr {$edge + $read_depth}]]
    }
    set names [list "read_select_n\\\[$bank\\\]" "read_taken\\\[$bank\\\]"]
    for {set bit [expr {$bank * 8}]} {$bit < $bank * 8 + 8} {incr bit} { lappend names "read_address\\\[$bit\\\]" }
    set pattern "^u_read_scheduler\\.(g_bank\\\[$bank\\\]\\.(read_word|u_read_gate)|[join $names |])"
    fence read_bank_$bank $box [instances_matching $pattern]
    dict lappend columns [expr {round([microns [$macro xMin]])}] $bank
}

# Broadcast registers of each column
# They start above the boxes of the partitions' reset stages: where two boxes share rows, the legality check gives
# those rows to one region and finds the other's cells outside it.
set broadcast_bottom [expr {$partition_top + 20.0}]
set broadcast_top [expr {$partition_top + 110.0}]
foreach {column_x column_banks} [lsort -stride 2 -integer -index 0 $columns] {
    set bank_inst [$block findInst "u_bank[lindex $column_banks 0].u_sram"]
    set macro [$bank_inst getBBox]
    set pattern "^u_read_scheduler\\.g_bank\\\[([join $column_banks |])\\\]\\.(broadcast_word|u_broadcast_gate)"
    fence broadcast_[join $column_banks _] [list [microns [$macro xMin]] $broadcast_bottom [microns [$macro xMax]] $broadcast_top] \
        [instances_matching $pattern]
}

# Reset stage of each partition beside the partition's reset pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_cell} continue
    regexp {(\d+)$} [$inst getName] -> number
    set pin [[$inst findITerm rst_n] getBBox]
    set x [microns [$pin xCenter]]
    set y [microns [$pin yMax]]
    fence reset_part_$number [list [expr {$x - 15.0}] $y [expr {$x + 15.0}] [expr {$y + 15.0}]] \
        [instances_matching "^g_part_reset\\\[$number\\\]\\.u_reset_part\\."]
}
