# Partition views for the top

set start final
source flow/setup.tcl

# One corner a session
# With several corners loaded, the fast view would take the slow clock-to-output delays and hide hold misses at the top.
if {[dict size $libraries] != 1} { error "views: [dict size $libraries] corners loaded, a view takes one" }

set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

# Time the views on the routed partition, with the built tree and the corner's own parasitics
# The constraints are read again once the tree counts, and without the port drivers, which would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $work/final.$corner.spef
write_corner_model $corner ${level}_$corner $out/$level.$corner.lib
puts "flow: wrote $out/$level.$corner.lib"

# Abstract with every routing layer blocked but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    # Clip the blockages to the outline
    # The abstract draws each layer's blockage over the bounding box of all shapes, and the edge cells' wells reach
    # 0.24 um below the outline, so the blockage shut the top's router out of every pin on the south edge.
    set die [[ord::get_db_block] getDieArea]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($scale)}}]
    set stream [open $out/$level.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set clipped 0
    set in_blockage 0
    set stream [open $out/$level.lef w]
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_blockage 1 }
        if {$in_blockage && [regexp {^\s*END\s*$} $line]} { set in_blockage 0 }
        if {$in_blockage && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            lassign $bounds left bottom right top
            set box [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
            if {$box ne [list $x1 $y1 $x2 $y2]} { incr clipped }
            set line "$indent[join $box { }] ;"
        }
        puts $stream $line
    }
    close $stream
    puts "flow: wrote $out/$level.lef, $clipped blockages clipped to the outline"
}
