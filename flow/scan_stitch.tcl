# Scan chains by location

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Clock port and edge of a scan flip-flop, traced back through buffers, inverters and clock gates
proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    set falling 0
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
        set falling 1
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $falling] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} { set falling [expr {!$falling}] }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { set input [$cell findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port found for [$inst getName]"
}

# Output net of a flip-flop, made if the function leaves Q open
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return [$pin getNet]
}

# Remove a tie or buffer that is left driving nothing, and what fed it alone
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unloaded $input }
}

# Sort flip-flops by location into chains: stripes across x, each cut into an even number of columns that the
# chain walks down and up in turn, so that a chain starts and ends near the north edge where the scan ports are
proc walk {flops count columns} {
    set sorted [lsort -real -index 1 $flops]
    set size [expr {double([llength $sorted]) / $count}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $sorted [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
        set share [expr {double([llength $stripe]) / $columns}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set part [lrange $stripe [expr {int(round($column * $share))}] [expr {int(round(($column + 1) * $share)) - 1}]]
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -real $direction -index 2 $part]
        }
        lappend chains [lmap flop $order { lindex $flop 0 }]
    }
    return $chains
}

# Collect the scan flip-flops of each clock and edge
set domains {}
set next_stage {}
set leader {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    lassign [clock_of $inst] clock falling
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {[$box xCenter] / double($scale)}] [expr {[$box yCenter] / double($scale)}] $falling]

    # A register whose output feeds only the data pin of another on the same clock, as in a synchronizer,
    # keeps that one next in its chain
    set loads {}
    foreach iterm [[output_net $inst] getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    set net [output_net $inst]
    if {[llength $loads] == 1 && ![llength [$net getBTerms]] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set follower [[lindex $loads 0] getInst]
        if {[$follower findITerm SCD] ne "NULL" && [clock_of $follower] eq [clock_of $inst]} {
            dict set next_stage [$inst getName] $follower
            dict set leader [$follower getName] $inst
        }
    }
}

set report [open $work/reports/scan_chains.txt w]
dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} { error "scan: no flip-flops on $clock" }
    set flops [dict get $domains $clock]
    set falling [lsearch -all -inline -index 3 $flops 1]
    set rising [lsearch -all -inline -index 3 $flops 0]

    # Falling-edge registers head their chains, so that each chain changes edge once
    set heads [walk $falling [llength $ports] $scan_columns]
    set tails [walk $rising [llength $ports] $scan_columns]

    set index 0
    foreach port $ports {
        set order {}
        foreach inst [concat [lindex $heads $index] [lindex $tails $index]] {
            if {[info exists placed([$inst getName])]} continue

            # A second stage waits for its first stage, which brings it along, so that no chain ends on a first stage
            if {[dict exists $leader [$inst getName]] && ![info exists placed([[dict get $leader [$inst getName]] getName])]} {
                continue
            }
            set stage $inst
            while {1} {
                lappend order $stage
                set placed([$stage getName]) 1
                if {![dict exists $next_stage [$stage getName]]} break
                set stage [dict get $next_stage [$stage getName]]
                if {[info exists placed([$stage getName])]} break
            }
        }
        incr index

        # Stitch scan_in, the chain and scan_out
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {[$scan_in getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $net
        }
        set previous [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} { remove_unloaded $old }
        $scan_out connect $previous

        set edges [llength [lsearch -all -inline -exact [lmap inst $order { lindex [clock_of $inst] 1 }] 1]]
        puts $report "chain $port clock $clock length [llength $order] falling $edges"
        puts $report "  [join [lmap inst $order { $inst getName }] "\n  "]"
        puts "scan: chain $port on $clock, [llength $order] flip-flops, $edges on the falling edge"
    }
}
close $report
