source flow/common.tcl
set stage $::env(STAGE)
set out $::env(OUT)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set negative [expr {[info exists ::env(NEGATIVE)] ? $::env(NEGATIVE) : ""}]
set ::clock_tree_built [expr {$stage ne "6_place"}]
load_design $stage $mode
set block [ord::get_db_block]
file mkdir $out

# TEST LOGIC
# Test logic starts at the test pins and at the registers of the BIST controller, the collars and the
# partition's BIST command bus.
set test_ports {test_mode scan_en scan_in* bist_*}
set test_registers {*u_collar* u_bist.* bist_*_q*}
# The BIST port is timed in bist mode. A_BIST_EN has no arc in the macro's views, so it is left out.
set pin_groups [dict get {
    func {
        address A_ADDR*
        data A_DIN*
        mask A_BM*
        enables {A_MEN A_WEN A_REN}
    }
    bist {
        bist_address A_BIST_ADDR*
        bist_data A_BIST_DIN*
        bist_mask A_BIST_BM*
        bist_enables {A_BIST_MEN A_BIST_WEN A_BIST_REN}
    }
} $mode]

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}
}

proc is_clock_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

proc is_test_register {inst} {
    global test_registers
    matches_any [$inst getName] $test_registers
}

proc is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# NEGATIVE TESTS
# These change the loaded design in memory only, so that the check can be shown to fail.
if {$negative eq "test_gate"} {
    # An OR gate with scan_en goes between the first macro's read data bit 0 and its loads, which
    # passes in func mode and must be reported as test logic.
    set sram [lindex [insts_of RM_IHPSG13_*] 0]
    set dout [[$sram findITerm {A_DOUT[0]}] getNet]
    set loads [lmap iterm [$dout getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set gate [odb::dbInst_create $block [[$block getDb] findMaster sg13g2_or2_1] negative_test_gate]
    set gated [odb::dbNet_create $block negative_test_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    [$gate findITerm A] connect $dout
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $gate setPlacementStatus PLACED
    puts "negative test: [$gate getName] inserted after [$sram getName]/A_DOUT\[0\]"
} elseif {$negative eq "hold"} {
    # A hold uncertainty of 3 ns is more than any path into or out of the SRAMs can give.
    set_clock_uncertainty -hold 3.0 [get_clocks clk]
    puts "negative test: hold uncertainty 3.0 ns"
} elseif {$negative eq "period"} {
    # The SRAM's 6.45 ns clock to read data cannot fit a 4 ns period.
    create_clock -name clk -period 4.0 [get_ports clk]
    set_clock_uncertainty -setup 0.26 [get_clocks clk]
    puts "negative test: clk at 4.0 ns"
} elseif {$negative ne ""} {
    error "unknown negative test $negative"
}

# PARASITICS
switch $stage {
    6_place - 7_cts { estimate_parasitics -placement }
    8_grt { estimate_parasitics -global_routing }
    default { read_extracted }
}

# REACH OF TEST LOGIC
# Every net that test logic reaches through combinational cells is marked with its source.
set tainted {}
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [matches_any [$bterm getName] $test_ports] && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] [$bterm getName]]
    }
}
foreach inst [$block getInsts] {
    if {[is_sequential $inst] && [is_test_register $inst]} {
        foreach net [output_nets $inst] { lappend queue [list $net [$inst getName]] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net source
    if {[dict exists $tainted [$net getName]]} continue
    dict set tainted [$net getName] $source
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sequential $inst]} continue
        foreach next [output_nets $inst] { lappend queue [list $next $source] }
    }
}

proc test_source {inst} {
    global tainted
    foreach net [input_nets $inst] {
        if {[dict exists $tainted [$net getName]]} { return [dict get $tainted [$net getName]] }
    }
    return ""
}

# A cell of a cone is where test logic enters it when one of its inputs is marked and that input
# does not come from a marked cell of the same cone.
proc entry_source {inst cells} {
    global tainted
    foreach net [input_nets $inst] {
        if {![dict exists $tainted [$net getName]]} continue
        set along 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]] && [test_source [$iterm getInst]] ne ""} { set along 1 }
        }
        if {!$along} { return [dict get $tainted [$net getName]] }
    }
    return ""
}

# CONES
# The cells on every path into a pin, back to registers and ports.
proc fan_in {net} {
    set cells {}
    set starts {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { dict set starts [$bterm getName] port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set starts [$inst getName] $inst
            } else {
                dict set cells [$inst getName] $inst
                lappend nets {*}[input_nets $inst]
            }
        }
    }
    list $cells $starts
}

# The cells on every path from a pin to registers and ports, with the pins at which the paths end.
proc fan_out {net} {
    set cells {}
    set ends {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [$bterm getName] port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
            } else {
                dict set cells [$inst getName] $inst
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    list $cells $ends
}

# TIMING AND FINDINGS
set srams [insts_of RM_IHPSG13_*]
if {![llength $srams]} {
    error "no SRAM macros in $level at $stage"
}
set lines {}
set findings {}
set worst {}
set worst_hold {}
set unconstrained 0

# Setup is taken at the slow corner and hold at both, so each result names the corner of its worst
# hold. Paths into a group end at its pins, and paths out of the read data pass through them.
proc group_pins {sram pattern direction} {
    set filter [join [lmap name $pattern { format {lib_pin_name =~ %s} $name }] " || "]
    get_pins -of_objects [get_cells [$sram getName]] -filter "direction == $direction && ($filter)"
}

proc worst_path {pins direction delay corner} {
    set where [expr {$direction eq "input" ? "-to" : "-through"}]
    set paths [find_timing_paths $where $pins -path_delay $delay -corner $corner]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc group_timing {sram pattern direction} {
    global corners
    set pins [group_pins $sram $pattern $direction]
    set setup [worst_path $pins $direction max slow]
    if {![llength $setup]} { return {} }
    set hold {}
    foreach corner $corners {
        set path [worst_path $pins $direction min $corner]
        if {![llength $path]} { return {} }
        if {![llength $hold] || [lindex $path 0] < [lindex $hold 0]} {
            set hold [list [lindex $path 0] $corner]
        }
    }
    list {*}$setup {*}$hold
}

proc note_cells {sram group cells} {
    global findings
    dict for {name inst} $cells {
        set source [entry_source $inst $cells]
        if {[is_clock_gate $inst]} {
            lappend findings [list [$sram getName] $group $name [[$inst getMaster] getName] "clock gate"]
        } elseif {$source ne ""} {
            lappend findings [list [$sram getName] $group $name [[$inst getMaster] getName] "input from $source"]
        }
    }
}

# CLOCK ARRIVAL
# The SRAM clock pins are designed to lead the registers' mean arrival, and each is reported with its
# lead at the slow corner. A clock pin that the clock does not reach fails.
set register_mean [register_mean]
foreach sram $srams {
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input && is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        set name [lindex [split [get_full_name $pin] /] end]
        if {$arrival eq ""} {
            lappend lines [format "%-28s %-12s FAIL %s has no clock arrival" [$sram getName] clock $name]
            incr unconstrained
            continue
        }
        lappend clocks [format "%s %.3f ns (lead %.3f)" $name $arrival [expr {$register_mean - $arrival}]]
    }
    if {![llength $clocks]} {
        lappend lines [format "%-28s %-12s FAIL no clock pin reached by the clock" [$sram getName] clock]
        incr unconstrained
        continue
    }
    lappend lines [format "%-28s %-12s %s, registers' mean %.3f ns" [$sram getName] clock [join $clocks ", "] $register_mean]
}

# PINS INTO THE SRAMS
# Test logic on these paths is a finding in func mode alone, since the BIST port is test logic itself.
foreach sram $srams {
    foreach {group pattern} $pin_groups {
        set iterms [lmap iterm [$sram getITerms] { if {[matches_any [[$iterm getMTerm] getName] $pattern] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
        set cells {}
        set starts {}
        set driven 0
        foreach iterm $iterms {
            if {[is_tied [$iterm getNet]]} continue
            incr driven
            lassign [fan_in [$iterm getNet]] found reached
            set cells [dict merge $cells $found]
            set starts [dict merge $starts $reached]
        }
        if {$mode eq "func"} {
            dict for {start inst} $starts {
                if {$inst eq "port" ? [matches_any $start $test_ports] : ([is_test_register $inst] || [is_clock_gate $inst])} {
                    lappend findings [list [$sram getName] $group $start [expr {$inst eq "port" ? "port" : [[$inst getMaster] getName]}] "test start point"]
                }
            }
            note_cells $sram $group $cells
        }
        if {!$driven} {
            lappend lines [format "%-28s %-12s tied" [$sram getName] $group]
            continue
        }
        set timing [group_timing $sram $pattern input]
        if {![llength $timing]} {
            lappend lines [format "%-28s %-12s FAIL no constrained path into %d driven pins" [$sram getName] $group $driven]
            incr unconstrained
            continue
        }
        lassign $timing slack from to hold corner
        lappend worst $slack
        lappend worst_hold $hold
        lappend lines [format "%-28s %-12s setup %7.3f ns  hold %6.3f ns (%s)  %3d cells  from %s" \
            [$sram getName] $group $slack $hold $corner [dict size $cells] $from]
    }

    # READ DATA
    # The read data must reach registers of the function only, at their D pins, where the scan mux of
    # the register itself is allowed. In bist mode the same paths carry the BIST reads to the collar.
    set cells {}
    set ends {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [fan_out [$iterm getNet]] found reached
        set cells [dict merge $cells $found]
        set ends [dict merge $ends $reached]
    }
    if {$mode eq "func"} {
        note_cells $sram "read" $cells
        dict for {end iterm} $ends {
            if {$iterm eq "port"} {
                lappend findings [list [$sram getName] read $end port "read data leaves the level"]
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_test_register $inst] || [is_clock_gate $inst] || ($pin ne "D" && ![[$inst getMaster] isBlock])} {
                lappend findings [list [$sram getName] read $end [[$inst getMaster] getName] "test end point"]
            }
        }
    }
    set timing [group_timing $sram A_DOUT* output]
    if {![llength $timing]} {
        lappend lines [format "%-28s %-12s FAIL no constrained path from the read data" [$sram getName] read]
        incr unconstrained
        continue
    }
    lassign $timing slack from to hold corner
    lappend worst $slack
    lappend worst_hold $hold
    lappend lines [format "%-28s %-12s setup %7.3f ns  hold %6.3f ns (%s)  %3d cells  to %s (%d end points)" \
        [$sram getName] read $slack $hold $corner [dict size $cells] $to [dict size $ends]]
}

# REPORT
proc least {values} {
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}
}
set worst_slack [least $worst]
set worst_hold_slack [least $worst_hold]
lappend lines [format "%s %s %s worst setup slack into and out of the SRAMs %s ns (slow corner), %d pin groups without a path" \
    $level $stage $mode [expr {[llength $worst] ? [format %.3f $worst_slack] : "none"}] $unconstrained]
lappend lines [format "%s %s %s worst hold slack into and out of the SRAMs %s ns (slow and fast corners)" \
    $level $stage $mode [expr {[llength $worst_hold] ? [format %.3f $worst_hold_slack] : "none"}]]
foreach finding $findings {
    lassign $finding sram group cell master reason
    lappend lines [format "test cell on %s %s path: %s (%s), %s" $sram $group $cell $master $reason]
}
if {$mode eq "func"} {
    lappend lines [format "%s %s %d test cells on the functional memory paths" $level $stage [llength $findings]]
}
puts [join $lines \n]
set file [open $out/${level}_${stage}_$mode.rpt w]
puts $file [join $lines \n]
close $file

if {$unconstrained || ![llength $worst] || $worst_slack < 0 || $worst_hold_slack < 0 || [llength $findings]} {
    error "memory paths of $level at $stage in $mode: worst setup slack $worst_slack ns, worst hold slack $worst_hold_slack ns, $unconstrained pin groups without a path, [llength $findings] test cells"
}
