# Libraries, design and constraints

set level $::env(LEVEL)
# Kind of level and the design's suffix, empty for the released design and _l2 for the two-lane derivative
if {![regexp {^(iso_partition|kasama_gmt)(.*)$} $level -> base variant]} { error "setup: no level $level" }
set partition_cell iso_partition$variant
set work $::env(WORK)
file mkdir $work $work/reports
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Routing layers and scan chains of each level, the chains as clock and scan port bits
# Each chain walks its stripe of the level in columns, down and up in turn. The partition's 1,200 flip-flops a chain
# on 860 um of height are nearest in 8 columns of about 18 um, where a link is some 6 um across and 6 um along.
if {$base eq "iso_partition"} {
    set top_layer met4
    set clock_layers {met3 met4}
    set chains {clk {0 1 2 3}}
    set scan_columns 8
} else {
    set top_layer met5
    set clock_layers {met5 met4}
    set chains {clk {16 17 18 19} hclk {20}}
    set scan_columns 2
}

# Read the floorplan's start or an earlier stage
if {[info exists start]} {
    read_db $work/$start.odb
} else {
    read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}

# Slow corner for setup and fast corner for hold, or the one corner that CORNER names
set libraries [dict create \
    slow [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$::env(MACRO_LIBS_SLOW)] \
    fast [list $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$::env(MACRO_LIBS_FAST)]]
if {[info exists ::env(CORNER)]} {
    dict set libraries typical [list $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$::env(MACRO_LIBS_TYPICAL)]
    set libraries [dict filter $libraries key $::env(CORNER)]
}
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
    foreach lib $files { read_liberty -corner $corner $lib }
}

if {![info exists start]} {
    read_verilog $::env(NETLIST)
    link_design $level
}

read_sdc $::env(SDC)

# Keep out the probe cells and the cells of other supplies
# and2_0 is kept out too: its poly contact layer steps back from its west edge, and the notch that this leaves
# beside a decap, buf_1 or many other cells breaks npc.2.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__and2_0}]

# Estimate wires on the middle layers, clocks on the upper ones
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers $clock_layers
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# Join the supply pins of every cell and macro
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Write the database and a DEF after each stage
proc save_stage {name} {
    write_db $::work/$name.odb
    write_def $::work/$name.def
    puts "flow: saved $::work/$name"
}
