# Sign-off's antenna rule within a layout stage

# Count the nets and list the gate pins over their ratio by the open layout tool's own check, which sign-off runs
# The router's check pools a macro pin with the other gates on its net and credits the driver's diffusion. The
# open tool's check takes a macro pin that a via enters inside its shape on that pin's gate area alone, without
# diffusion, against every wire of the pin's layer that joins it from below, so a wire far off on the net can break
# the ratio there. That tool reads the design as a DEF.
proc signoff_antenna_check {report} {
    set start [clock milliseconds]
    set def [file rootname $report].def
    write_def $def
    set ::env(ANTENNA_LEFS) [list $::cells/techlef/sky130_fd_sc_hd__nom.tlef $::env(CELL_LEF) {*}$::env(MACRO_LEFS)]
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_REPORT) $report
    exec openroad -no_splash -threads [thread_count] -exit scripts/check_antennas.tcl >@ stdout 2>@ stderr
    file delete $def

    # Take each pin that has a ratio over its limit
    set stream [open $report]
    set nets 0
    set pins {}
    set pin {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net:} $line]} {
            incr nets
        } elseif {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\(} $line -> cell name]} {
            set pin [list $cell $name]
        } elseif {[string match *(VIOLATED)* $line] && [llength $pin]} {
            lappend pins $pin
        }
    }
    close $stream
    puts "flow: sign-off's antenna rule checked in [expr {([clock milliseconds] - $start) / 1000.0}] s, $nets nets over it"
    return [list $nets [lsort -unique $pins]]
}
