source flow/common.tcl
set mode $::env(MODE)
load_design 6_place $mode
estimate_parasitics -placement
set block [ord::get_db_block]
file mkdir $build/reports
set report $build/reports/6_place_$mode.rpt

# CONSTRAINTS
# Every mode's constraints must name only what exists and leave no endpoint unconstrained.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set open 0
regexp {(\d+) unconstrained endpoints?} $setup_check -> open
if {$unmatched || $open} {
    puts $setup_check
    error "constraints/${level}_$mode.sdc: $unmatched names match nothing, $open endpoints unconstrained"
}

# SUMMARY
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set lines [list [format "%s %s setup wns %.3f ns tns %.3f ns (slow corner)" $level $mode $wns $tns]]

# SRAM READ DATA
# The read data of each SRAM has its own line, because its 6.45 ns clock-to-output leaves little margin.
foreach sram [insts_of RM_IHPSG13_*] {
    set pins [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"]
    set paths [find_timing_paths -through $pins -path_delay max -corner slow]
    set slack none
    if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    lappend lines [format "%s %s read data %-32s slack %s ns" $level $mode [$sram getName] $slack]
}
puts [join $lines \n]

set file [open $report w]
puts $file [join $lines \n]
close $file
report_checks -path_delay max -corner slow -group_count 10 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells [lmap sram [insts_of RM_IHPSG13_*] { $sram getName }]] -filter "direction == output"] -group_count 4 >> $report
