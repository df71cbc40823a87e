source flow/common.tcl
set mode $::env(MODE)
set out $::env(FLAT)
set partition_build $build/../$partition
set instances {u_link0 u_link1 u_link2 u_link3}

# INPUTS
# A missing file stops the run, so that no level is timed without its own wires.
set needed [list $build/final.v $partition_build/final.v]
foreach corner $corners {
    lappend needed $build/final_$corner.spef $partition_build/final_$corner.spef
}
foreach file $needed {
    if {![file readable $file]} {
        error "flat timing: $file is missing"
    }
}

# DESIGN
# The partition enters as its routed netlist, not its timing view, so that its own paths are timed
# together with the top's.
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells srams
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
}
read_verilog $partition_build/final.v
read_verilog $build/final.v
link_design $level

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
    foreach instance $instances {
        read_spef -corner $corner -path $instance $partition_build/final_$corner.spef
    }
}

# CONSTRAINTS
# The port budgets count from the mean arrival over the registers of both levels.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# CHECKS
# Every driver must have its extracted wire, and every endpoint a constraint.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
lassign [unannotated_drivers $annotation] wired open partial
puts "drivers without parasitics: [llength $wired] on nets, $partial partially, $open open outputs"
if {[llength $wired] || $partial} {
    puts $annotation
    error "flat timing: [expr {[llength $wired] + $partial}] drivers have no extracted parasitics: [lrange $wired 0 9]"
}
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set open 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $setup_check] {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} continue
    incr open
}
if {$open} {
    puts $setup_check
    error "flat timing: $open endpoints unconstrained in mode $mode"
}

# SUMMARY
set lines {}
foreach corner $corners {
    lappend lines [format "flat %-5s %-4s setup wns %7.3f tns %8.3f hold wns %7.3f tns %8.3f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts [join $lines \n]
set file [open $out/$mode.txt w]
puts $file [join $lines \n]
close $file

set report $out/$mode.rpt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} > $report.$corner.max
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} > $report.$corner.min
}

foreach corner $corners {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        error "flat timing: mode $mode misses at the $corner corner, see $report.$corner.*"
    }
}
