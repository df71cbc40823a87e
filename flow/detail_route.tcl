source flow/common.tcl
set ::clock_tree_built 1
load_design 8_grt
file mkdir $build/reports
# Where OpenROAD's global router routed the level, its guides replace the layout tool's.
if {$global_router eq "open"} {
    if {![file readable $build/8_grt_open.guide]} {
        error "no guides $build/8_grt_open.guide"
    }
    read_guides $build/8_grt_open.guide
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/9_route_drc.rpt -droute_end_iter $route_iterations

# ANTENNAS
# Wires that the router moved can break the rule again, so the repair and the route repeat until clean.
for {set round 0} {[check_antennas] > 0 && $round < 3} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/9_route_drc.rpt -droute_end_iter $route_iterations
}
check_antennas -report_file $build/reports/9_antenna.rpt

write_db $build/9_route.odb
write_def $build/9_route.def
