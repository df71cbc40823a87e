source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set ::clock_tree_built [expr {$stage ne "6_place"}]
load_design $stage $mode
set block [ord::get_db_block]
file mkdir $build/reports
set report $build/reports/${stage}_$mode.rpt

# PARASITICS
# On the routed design the constraints are read again once the wires are in, so that the port budgets
# count from the mean arrival with its extracted wires, as sign-off has it.
switch $stage {
    6_place - 7_cts { estimate_parasitics -placement }
    8_grt { estimate_parasitics -global_routing }
    default {
        read_extracted
        read_constraints $mode
    }
}

# CONSTRAINTS
# Every mode's constraints must name only what exists and leave no endpoint unconstrained. Once the
# tree stands, the timer also lists the inputs that drive nothing (the event's spare bits), which are
# no endpoints.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set open 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $setup_check] {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} continue
    incr open
}
if {$unmatched || $open} {
    puts $setup_check
    error "constraints/${level}_$mode.sdc: $unmatched names match nothing, $open endpoints unconstrained"
}

# SUMMARY
set lines {}
# Cells as placed are every instance but fill. Spares and their tie cells are counted apart from the
# functional cells by their names.
if {$mode eq "func"} {
    set counts {cells 0 functional 0 spares 0 ties 0}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict incr counts cells
        if {[string match spare_*_tie* [$inst getName]]} {
            dict incr counts ties
        } elseif {[string match spare_* [$inst getName]]} {
            dict incr counts spares
        } else {
            dict incr counts functional
        }
    }
    lappend lines [format "%s %s cells %d, functional %d, spares %d, spare ties %d" $level $stage {*}[dict values $counts]]
}
foreach corner $corners {
    lappend lines [format "%s %s %-5s %-4s setup wns %7.3f tns %8.3f hold wns %7.3f tns %8.3f" $level $stage $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# SRAM READ DATA
# The read data of each SRAM has its own line, because its 6.45 ns clock-to-output leaves little margin.
foreach sram [insts_of RM_IHPSG13_*] {
    set pins [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"]
    set paths [find_timing_paths -through $pins -path_delay max -corner slow]
    set slack none
    if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    lappend lines [format "%s %s %-5s read data %-32s slack %s ns" $level $stage $mode [$sram getName] $slack]
}
puts [join $lines \n]

set file [open $report w]
puts $file [join $lines \n]
close $file
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
