source flow/common.tcl
load_design 5_scan

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ELECTRICAL REPAIR
# This also builds the buffer trees of scan_en and test_mode, which the flow's constraints leave free.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_dangling_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
