source flow/common.tcl
load_design 6_place
set block [ord::get_db_block]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM CLOCKS OFF THE TREE
# The tree builder ignores latencies set on pins and balances the SRAMs with the registers, so every
# SRAM clock pin leaves the clock net before the tree is built. A pin fed by a cell of its own (the
# BIST clock gate) leaves with that cell's clock input.
proc clock_input {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"
}

proc own_driver {iterm} {
    set net [$iterm getNet]
    set loads 0
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 1 && $driver ne "" && [llength [clock_input $driver]] == 1} {
        return $driver
    }
    return ""
}

set macro_clocks {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || ![get_property [get_cells [$sram getName]] is_memory]} continue
    foreach pin [clock_input $sram] {
        set iterm [sta::sta_to_db_pin $pin]
        set sink $iterm
        set driver [own_driver $iterm]
        if {$driver ne ""} {
            set sink [sta::sta_to_db_pin [clock_input $driver]]
        }
        lappend macro_clocks [list [get_full_name $pin] $sink]
        $sink disconnect
    }
}
if {![llength $macro_clocks]} {
    error "no SRAM clock pins found in $level"
}

# CLOCK TREE
# Leaves drive at most eight pins, because the library's fanout limit holds on clock nets too.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
report_cts

# SRAM CLOCK ARRIVAL
# Each SRAM clock pin is hung on the tree through a buffer of its own, from the tree net whose
# arrival puts the pin the lead ahead of the registers' mean arrival at the slow corner.
estimate_parasitics -placement

proc library_cell {inst} {
    lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

proc is_buffer_or_inverter {inst} {
    set cell [library_cell $inst]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# The candidates are the clock net at the port and every net of the tree behind an even number of
# inverters, each with the point whose arrival it has and the place of its driver.
proc tree_nets {port} {
    set root [$port getNet]
    set box [$port getBBox]
    set nets [list [list $root [get_ports [$port getName]] [microns [$box xCenter]] [microns [$box yCenter]]]]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer_or_inverter $inst]} continue
            set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            set flip [expr {$inverted ^ [get_property [library_cell $inst] is_inverter]}]
            if {!$flip} {
                lappend nets [list $next [get_pins [pin_name $output]] {*}[iterm_xy $output]]
            }
            lappend queue $next $flip
        }
    }
    return $nets
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

set register_mean [register_mean]
set macro_target [expr {$register_mean - $macro_clock_lead}]
puts [format "registers' mean clock arrival %.3f ns at the slow corner, SRAM clock target %.3f ns" $register_mean $macro_target]

set candidates [tree_nets [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]]
set index 0
foreach entry $macro_clocks {
    lassign $entry pin sink
    lassign [iterm_xy $sink] sink_x sink_y

    # The buffer goes to the latest tree net that is not expected to reach the pin after the target,
    # nearer nets first. A try that lands late corrects the guess of the delay from net to pin.
    set buffer ""
    set through $macro_clock_guess
    set tried {}
    set reached ""
    for {set try 0} {$try < $macro_clock_tries} {incr try} {
        set pick {}
        foreach candidate $candidates {
            lassign $candidate net driver x y
            if {[dict exists $tried [$net getName]]} continue
            set arrival [get_property $driver arrival_max_rise]
            set early [expr {$macro_target + $macro_clock_tolerance - $arrival - $through}]
            if {$early < 0} continue
            set cost [expr {$early + $macro_clock_distance_price * (abs($x - $sink_x) + abs($y - $sink_y))}]
            if {![llength $pick] || $cost < [lindex $pick 0]} {
                set pick [list $cost $net $arrival $x $y]
            }
        }
        if {![llength $pick]} break
        lassign $pick cost net arrival x y
        dict set tried [$net getName] 1
        if {$buffer eq ""} {
            $sink connect $net
            set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [pin_name $sink]] \
                -location [list $x $y] -buffer_name sram_clock_[incr index] -net_name sram_clock_$index]
            set buffer_input [lindex [lmap term [$buffer getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        } else {
            $buffer_input disconnect
            $buffer_input connect $net
            $buffer setLocation [dbu $x] [dbu $y]
        }
        estimate_parasitics -placement
        set reached [pin_arrival $pin]
        if {$reached <= $macro_target + $macro_clock_tolerance} break
        set through [expr {$reached - $arrival}]
    }
    if {$reached eq "" || $reached > $macro_target + $macro_clock_tolerance} {
        error "no tree net brings $pin to [format %.3f $macro_target] ns"
    }
    set hung_on [$net getName]
    set cells [list $buffer]

    # DELAY TO THE TARGET
    # Buffers in front of the pin add the rest, as long as one more comes nearer to the target.
    set step $macro_clock_step_guess
    while {$reached < $macro_target - $macro_clock_tolerance && [llength $cells] < $macro_clock_stages} {
        if {$reached + $step - $macro_target > $macro_target - $reached} break
        lappend cells [insert_buffer -buffer_cell $macro_clock_step_buffer -load_pins [get_pins [pin_name $sink]] \
            -location [list $sink_x $sink_y] -buffer_name sram_clock_[incr index] -net_name sram_clock_$index]
        estimate_parasitics -placement
        set step [expr {[pin_arrival $pin] - $reached}]
        set reached [pin_arrival $pin]
    }
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
    }
    puts [format "SRAM clock %s hung on %s through %d buffers, arrival %.3f ns, lead %.3f ns" \
        $pin $hung_on [llength $cells] $reached [expr {$register_mean - $reached}]]
}

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which is known only once the tree stands.
set ::clock_tree_built 1
read_constraints flow

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_dangling_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
set register_mean [register_mean]
foreach entry $macro_clocks {
    set pin [lindex $entry 0]
    puts [format "SRAM clock %s after repair: arrival %.3f ns, lead %.3f ns on the registers' mean %.3f ns" \
        $pin [pin_arrival $pin] [expr {$register_mean - [pin_arrival $pin]}] $register_mean]
}

write_db $build/7_cts.odb
write_def $build/7_cts.def
