# Pin placement by interface

# Ports of the given names in order, each bus by ascending bit
proc ports_named {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend found $name
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[regsub -all {[][]} $name {\\&}]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        if {![llength $bits]} { error "pins: no port $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

# Bits of a bus from one index up to another
proc bus_slice {name first last} {
    set found {}
    for {set index $first} {$index <= $last} {incr index} { lappend found "$name\[$index\]" }
    return $found
}

# Width of a bus
proc bus_width {name} {
    llength [ports_named [list $name]]
}

# Place one pin on an edge at an offset in microns along it
proc place_edge_pin {port edge offset layer} {
    set die [[ord::get_db_block] getDieArea]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set right [expr {[$die xMax] / double($scale)}]
    set top [expr {[$die yMax] / double($scale)}]
    switch $edge {
        north { set location [list $offset $top] }
        south { set location [list $offset 0] }
        east { set location [list $right $offset] }
        west { set location [list 0 $offset] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spread ports in order along an edge between two offsets, taking the layers in turn
proc spread_pins {ports edge from to layers} {
    set count [llength $ports]
    if {!$count} return
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_edge_pin $port $edge [expr {$from + ($index + 0.5) * $step}] $layer
        incr index
    }
    puts "pins: $count on the $edge edge from $from to $to um on [join $layers {, }]"
}
