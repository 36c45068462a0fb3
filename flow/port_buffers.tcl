# Input buffers back to their pins

# Placement pulls each input port's buffer towards its loads, which leaves a
# long met4 wire from the pin into the buffer's gate and breaks the antenna
# rule. Move every such buffer to the core edge beside its pin before the
# next legalization, so that the long wire is driven instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} { continue }
    set net [$term getNet]
    if {$net eq "NULL"} { continue }

    # The pin's own diode is no load
    set loads [lmap iterm [$net getITerms] {
        if {[string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} { continue }
        set iterm
    }]
    if {[llength $loads] != 1} { continue }
    set inst [[lindex $loads 0] getInst]
    if {![string match "*__buf_*" [[$inst getMaster] getName]]} { continue }

    # Put it just inside the core, level with the pin
    set pin [$term getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "flow: moved $moved input buffers to their pins"
