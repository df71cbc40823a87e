# Estimates follow the platform's extraction rules instead of its wire values alone.
set_extraction_rules_file $platform/rcx_patterns.rules

# Repair keeps the reset gates as they are, so that later netlists stay provable against the RTL.
set_opt_config -keep_reset_gates 1

# The tree builder spends skew on timing unless a bound holds it, and the port registers must stay
# near the mean arrival.
set ::clock_tree_options [list -max_skew $::clock_max_skew]

# The global router may squeeze closer tracks into the upper layers of a crowded strip. At the top a
# third of the wire went off the design's tracks that way, so it keeps to them.
set ::global_route_options {-keep_to_tracks}

# Repair on extracted wires, with routing and extraction again after each round.
proc ::hook_routed_repair {} {
    global route_report route_iterations routed_setup_margin routed_hold_margin routed_cap_margin
    set design_args [expr {$routed_cap_margin > 0 ? [list -design_args [list -cap_margin $routed_cap_margin]] : {}}]
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin {*}$design_args \
        -route_args [list -output_drc $route_report -droute_end_iter $route_iterations]
}
