source flow/common.tcl
set handoff $::env(HANDOFF)
set out $::env(READBACK)
set step $::env(READBACK_STEP)
if {$step ni {parasitics constraints}} {
    error "read-back: unknown step $step"
}
set corner [expr {$step eq "parasitics" ? $::env(CORNER) : "slow"}]

# The timer keeps going after an error inside with_output_to_variable, so the flag tells a finished
# command from a failed one.
proc captured {command} {
    set ::captured_command $command
    set ::captured_done 0
    set result [with_output_to_variable text { uplevel #0 $::captured_command; set ::captured_done 1 }]
    if {!$::captured_done} {
        error "read-back: $command failed: $result"
    }
    return $text
}

# ROUTED NETLIST
# The partitions enter the top as their timing views, as the top was built against them.
set needed [list $handoff/$level.v $handoff/${level}_$corner.spef]
if {$level ne $partition} {
    lappend needed $handoff/${partition}_$corner.lib
}
foreach file $needed {
    if {![file readable $file]} {
        error "read-back: $file is missing"
    }
}
lassign [dict get $corner_files $corner] cells srams
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$srams.lib
}
if {$level ne $partition} {
    read_liberty $handoff/${partition}_$corner.lib
}
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/${level}_$corner.spef
set nets [llength [get_nets *]]

set lines {}
set misses {}

# PARASITICS
if {$step eq "parasitics"} {
    set report [captured {report_parasitic_annotation -report_unannotated}]
    lassign [unannotated_drivers $report] wired open partial
    set what "SPEF $corner: $nets nets, [llength $wired] drivers unannotated, $partial partially, $open open outputs"
    if {[llength $wired] || $partial} {
        puts $report
        lappend misses "$what: [lrange $wired 0 9]"
    } else {
        lappend lines $what
    }
}

# CONSTRAINTS
# Read as the sign-off reads them, after the clock tree, so that the port budgets find their reference
# register.
if {$step eq "constraints"} {
    set mode $::env(MODE)
    set sdc $handoff/${level}_$mode.sdc
    if {![file readable $sdc]} {
        error "read-back: $sdc is missing"
    }
    set ::clock_tree_built 1
    set log [captured [list read_sdc $sdc]]
    puts -nonewline $log
    set unmatched [regexp -all -line -inline {^.*(?:WARNING STA-\d+\]|Warning \d+:).*not found.*$} $log]
    set warnings [regexp -all -line {^.*(?:WARNING|Warning)} $log]
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    set what "SDC $mode: clocks $clocks, [llength $unmatched] names unmatched, $warnings warnings"
    if {[llength $unmatched] || $clocks ne "clk"} {
        lappend misses "$what: [lrange $unmatched 0 4]"
    } else {
        lappend lines [format "%s, period %.3f ns" $what [get_property [get_clocks clk] period]]
    }
}

# RESULT
set name [expr {$step eq "parasitics" ? "${step}_${level}_$corner" : "${step}_${level}_$mode"}]
set file [open $out/$name.txt w]
foreach line [concat [lmap line $lines {string cat "$level timer $line"}] \
                     [lmap line $misses {string cat "$level timer $line MISS"}]] {
    puts $line
    puts $file $line
}
close $file
if {[llength $misses]} {
    error "read-back: $name missed"
}
