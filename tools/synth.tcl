# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 8]

# Read the slow corner, with the macros' views last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }

# Time wires by the technology LEF, not by a wire load model
read_lef -tech [setting SYNTH_TECH_LEF]

# Bar cells that the kit's flow leaves out and the scan cells that layout puts in
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, with the hardened blocks as black boxes
foreach module [setting SYNTH_BLACKBOX none] {
    if {$module ne "none"} { read_rtl -blackbox $module }
}
# Keep the modules that layout fences by name
foreach module [setting SYNTH_KEEP_HIERARCHY none] {
    if {$module ne "none"} { set_keep_hierarchy $module }
}

read_rtl -top $top {*}[setting SYNTH_FILES]
link_design $top

# Keep the instantiated clock gates, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

write_netlist $netlist
puts "synth: wrote $netlist"

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_path_count 20 > $reports/checks.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
puts "synth: reports in $reports"
