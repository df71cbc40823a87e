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

# RESET ASSERTION
# The timer leaves the registers' clear arcs out. The reset is taken just after a clock edge, so the
# paths from the synchronizers' last stages through the clears must settle like any other path before
# the SRAMs and the ports are next sampled, at the following edge. A register is held in reset through
# that edge and samples again at the edge after its release at the earliest, so the paths that end at
# registers and clock gates get two periods. The recovery checks at the clears themselves are in the
# summary above.
# The SRAM enables and the BIST pins are also held low by copies of the reset that take the same edge
# (the registers named *_allow), so in the cycle after the reset edge those copies are low, which case
# analysis gives the timer.
if {$mode ne "shift"} {
    set sta_preset_clear_arcs_enabled 1
    set holds [get_pins -hierarchical *_allow*/Q]
    if {[llength $holds] != 5} {
        error "flat timing: [llength $holds] reset copies found, not 5"
    }
    set_case_analysis 0 $holds
    set period [get_property [get_clocks clk] period]
    set roots [get_cells -hierarchical *second_stage*]
    set clears [get_pins -hierarchical */RESET_B]
    if {[llength $roots] != 6 || [llength $clears] == 0} {
        error "flat timing: [llength $roots] synchronizer stages and [llength $clears] clear pins found, not 6 and some"
    }
    # Data outputs are free while the control outputs show no transfer, as they do in reset.
    set control_outputs {in*_ready link*_valid ahb_hreadyout ahb_hresp bist_done bist_fail}
    set lines {}
    set misses {}
    set missed_ends {}
    foreach corner $corners {
        set worst [dict create edge {} registers {} free {}]
        set counts [dict create edge 0 registers 0 free 0]
        foreach path [find_timing_paths -from $roots -through $clears -path_delay max -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set end [get_full_name $pin]
            if {[string match */RESET_B $end]} continue
            set class registers
            if {[get_ports -quiet $end] ne ""} {
                set class [expr {[lsearch -glob $control_outputs $end] >= 0 ? "edge" : "free"}]
            } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set class edge
            }
            dict incr counts $class
            set slack [get_property $path slack]
            if {($class eq "edge" && $slack < 0) || ($class eq "registers" && $slack + $period < 0)} {
                lappend missed_ends [format "%s %7.3f %s" $corner $slack $end]
            }
            if {[dict get $worst $class] eq "" || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $end $pin]
            }
        }
        lappend lines [format "flat %-5s %-4s reset assertion to data outputs, not judged, %d endpoints" \
            $mode $corner [dict get $counts free]]
        foreach class {edge registers} {
            if {[dict get $worst $class] eq ""} {
                error "flat timing: no path through a clear to the $class endpoints in mode $mode at the $corner corner"
            }
            lassign [dict get $worst $class] slack end pin
            set allowed [expr {$class eq "edge" ? 1 : 2}]
            if {$class eq "registers"} {
                set slack [expr {$slack + $period}]
            }
            lappend lines [format "flat %-5s %-4s reset assertion to %-18s within %d period(s) slack %7.3f over %5d endpoints, worst at %s" \
                $mode $corner [expr {$class eq "edge" ? "SRAMs and controls" : "registers"}] $allowed $slack [dict get $counts $class] $end]
            report_checks -from $roots -through $clears -to $pin -path_delay max -corner $corner \
                -fields {slew cap fanout} > $out/${mode}_reset_$class.rpt.$corner
            if {$slack < 0} {
                lappend misses "$corner corner at $end"
            }
        }
    }
    puts [join $lines \n]
    set file [open $out/${mode}_reset.txt w]
    puts $file [join $lines \n]
    close $file
    set file [open $out/${mode}_reset_misses.txt w]
    puts $file [join $missed_ends \n]
    close $file
    if {[llength $misses]} {
        error "flat timing: the reset assertion misses in mode $mode: [join $misses {, }]"
    }
}
