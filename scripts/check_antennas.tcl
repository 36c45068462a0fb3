# Antenna check of a routed layout

set def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
puts "antenna: checking $def"

if {[catch {
    foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
    read_def $def

    # Refuse a layout without wires, of which the check would judge nothing
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} { error "no net of $def has wires" }

    set nets [check_antennas -report_file $report]
} message]} {
    puts "antenna: error: $message"
    exit 1
}

# List each gate pin over its ratio, with the layer and the figures
set stream [open $report]
set net ""
set pin ""
set layer ""
while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
    if {[regexp {(?:Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([\d.]+)\s+\(([^)]+)\)\s+\(VIOLATED\)} $line -> limit kind]} {
        puts "antenna: $net at $pin on $layer: [string tolower $kind] ratio $ratio, limit $limit"
    }
}
close $stream
puts "antenna: $nets nets over the ratio, report $report"
