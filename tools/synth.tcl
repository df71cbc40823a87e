lassign $argv top out sdc blackboxes
set rtl [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the cells come before the SRAMs.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp}

# RULES
# Registers keep their names and stay apart, so that sign-off's RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set boxes {}
foreach box $blackboxes { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/1_synth.v

# REPORTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
set logic 0
set logic_area 0.0
set macro_area 0.0
set counts {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $blackboxes} continue
    dict incr counts $master
    set area [get_property [get_lib_cells */$master] area]
    if {[string match RM_IHPSG13_* $master]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(buf|tiehi|tielo)} $master]} {
        incr logic
        set logic_area [expr {$logic_area + $area}]
    }
}
set summary [open $out/synth_summary.txt w]
puts $summary "logic_cells $logic"
puts $summary "logic_area_um2 [format %.1f $logic_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
# These slacks take ideal wires and no repair; synth_estimate.txt has the estimate with wires.
puts $summary "wns_before_repair_ns [format %.3f [worst_slack -max]]"
puts $summary "tns_before_repair_ns [format %.3f [total_negative_slack -max]]"
close $summary

# The outline is solved from these counts, with each flip-flop at the size of its scan twin.
set table [open $out/synth_masters.tsv w]
foreach master [lsort [dict keys $counts]] {
    puts $table "$master\t[dict get $counts $master]"
}
close $table
