# GUIDES FOR DETAILED ROUTING
# Runs in OpenROAD on the DEF of the global route stage. Where the level's global_router is open, it
# routes the repaired placement again with the same layers and adjustments, and its guides and
# congestion report stand for the stage's global route. Where it is own, the layout tool's route and
# report stand. reports/8_route.txt names the router, and the target check reads that router's count
# from its log.
source flow/common.tcl
file mkdir $build/reports
set report $build/reports/8_route_congestion.rpt
set summary $build/reports/8_route.txt
file delete -force $report $summary $build/8_grt_open.guide

if {$global_router eq "own"} {
    file copy $build/reports/8_congestion.rpt $report
    set file [open $summary w]
    puts $file "router own"
    close $file
    exit
}
if {$global_router ne "open"} {
    error "global_router is '$global_router', not open or own"
}

read_lefs
read_def $build/8_grt.def
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is judged by the target check from the report, so the route ends with it rather than
# stopping the stage.
global_route -allow_congestion -verbose -congestion_report_file $report
write_guides $build/8_grt_open.guide
if {![file exists $report]} {
    close [open $report w]
}

set file [open $report]
set edges [regexp -all -line {^violation type: } [read $file]]
close $file
set file [open $summary w]
puts $file "router open"
close $file
puts "global route for guides: $edges gcell edges over the adjusted capacity"
