source flow/common.tcl
load_design 4_gpl
set block [ord::get_db_block]
set db [ord::get_db]

# FLIP-FLOPS BY PLACE
# Each flop gets u along the edge that holds the scan pins and v away from it. The chains split the
# flops in two halves along that edge, and each chain runs out and back in an even number of bands,
# so that it starts and ends beside its pins.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$scan_edge eq "west"} {
        lappend flops [list $inst $y $x]
    } else {
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set groups [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

proc serpentine {group bands} {
    set order {}
    set size [expr {double([llength $group]) / $bands}]
    for {set band 0} {$band < $bands} {incr band} {
        set part [lrange $group [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lmap flop [lsort -integer -index 2 $direction $part] { lindex $flop 0 }]
    }
    return $order
}

# SYNCHRONIZERS
# No chain may end on the first stage of a synchronizer, which is found by name or by a D pin that a
# tie cell holds high.
proc first_stage {inst} {
    global sync_first_stages
    if {[matches_any [$inst getName] $sync_first_stages]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} continue
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] [$inst getName]__q]
    }
    $q getNet
}

# STITCH
set buffer [$db findMaster sg13g2_buf_2]
set lengths {}
foreach ports $scan_chains group $groups {
    lassign $ports scan_in scan_out
    set chain [serpentine $group $scan_bands]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last != [llength $chain] - 1} {
        set tail [lindex $chain $last]
        set chain [lreplace $chain $last $last]
        lappend chain $tail
    }

    set in_port [$block findBTerm $scan_in]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_port connect $net
    }
    foreach flop $chain {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [q_net $flop]
    }

    # The RTL ties the scan output low. That constant goes, and a buffer beside the last flop drives the pin.
    set out_port [$block findBTerm $scan_out]
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
        $old rename [$old getName]__tied
        remove_dangling $old
    }
    set out_net [odb::dbNet_create $block $scan_out]
    $out_port connect $out_net
    set tail [lindex $chain end]
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_[llength $lengths]]
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $out_net
    $driver setLocation {*}[$tail getLocation]
    $driver setPlacementStatus PLACED
    lappend lengths [llength $chain]
    puts "scan chain $scan_in -> $scan_out: [llength $chain] flops, from [[lindex $chain 0] getName] to [$tail getName]"
}
global_connect

set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
foreach length $lengths {
    if {abs($length - $mean) > 0.15 * $mean} {
        error "scan chains of $level are not within 15% of their mean length: $lengths"
    }
}

write_db $build/5_scan.odb
write_def $build/5_scan.def
write_verilog $build/5_scan.v
