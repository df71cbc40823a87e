source flow/common.tcl
set ::clock_tree_built 1
load_design 7_cts
set block [ord::get_db_block]
file mkdir $build/reports

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARTITION PIN DIODES
# The partition's abstract has no antenna values, so the checker sees neither the gates behind its
# inputs nor that its outputs drive ours. A diode goes beside each partition input, just off the
# partition's edge, and beside each gate that a partition output drives.
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes {}
foreach partition_inst [insts_of $partition] {
    set box [$partition_inst getBBox]
    foreach iterm [$partition_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set west [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]}]
            set x [expr {$west ? [$box xMin] - [$diode getWidth] : [$box xMax]}]
            lappend diodes [list $net $x [$pin yMin]]
        } else {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                lappend diodes [list $net {*}[[$sink getInst] getLocation]]
            }
        }
    }
}
set index 0
foreach entry $diodes {
    lassign $entry net x y
    set inst [odb::dbInst_create $block $diode partition_diode_[incr index]]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
}
puts "partition pin diodes: [llength $diodes]"
global_connect
detailed_placement

# GLOBAL ROUTE
# The router writes the congestion report only where an edge is over capacity, so the report of an
# earlier route is removed ahead of each, and an empty one stands for a route without overflow.
set congestion_report $build/reports/8_congestion.rpt
file delete -force $congestion_report
global_route {*}$global_route_options -congestion_report_file $congestion_report

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_dangling_cells
detailed_placement
file delete -force $congestion_report
global_route -end_incremental {*}$global_route_options -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/8_antenna.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/8_grt.odb
write_def $build/8_grt.def
write_guides $build/8_grt.guide
