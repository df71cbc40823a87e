source flow/common.tcl
load_design 6_place

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TREE
# Leaves drive at most eight pins, because the library's fanout limit holds on clock nets too.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
report_cts

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which is known only once the tree stands.
set ::clock_tree_built 1
read_constraints flow

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/7_cts.odb
write_def $build/7_cts.def
