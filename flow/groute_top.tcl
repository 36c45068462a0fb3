# Top global route and congestion

set start 5_detail
source flow/setup.tcl

set reports $work/reports
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

# Keep a share of each layer for detailed routing
# met1 loses most to the rails and the cells' pins. met5 has no pins, and its straps already block their own tracks.
foreach {layer adjustment} {met1 0.5 met2 0.3 met3 0.3 met4 0.3 met5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
    puts "groute: $layer adjustment $adjustment"
}

# Route globally
# On overflow the route stops with an error, and the guides, the report and the database are still written for the map.
set overflow [catch {
    global_route -guide_file $work/6_groute.guide -congestion_report_file $reports/congestion.rpt -verbose
} message]
if {$overflow} { puts "groute: overflow: $message" }
save_stage 6_groute

set status [open $reports/groute_status.txt w]
puts $status "overflow $overflow"
close $status
