source flow/common.tcl
source $build/../outline.tcl
set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failed 0

proc result {ok text} {
    global results failed level stage
    lappend results [format "check %-4s %-11s %-11s %s" [expr {$ok ? "pass" : "FAIL"}] $level $stage $text]
    if {!$ok} { incr failed }
}

proc finish {} {
    global results failed level stage build
    set file [open $build/../check_targets.txt a]
    puts $file [join $results \n]
    close $file
    puts [join $results \n]
    if {$failed} {
        error "$failed floorplan or scan targets of $level missed at $stage"
    }
    exit
}

proc area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# GLOBAL ROUTE
# The congestion report of the route that gave the level's guides (reports/8_route.txt names the
# router) lists each gcell edge over its adjusted capacity, and an empty report stands for none. Where
# the layout tool's own route gave them, its last count in the stage's log must agree; where
# OpenROAD's did, the total of its final table must.
if {$stage eq "8_grt"} {
    set name $build/reports/8_route.txt
    if {![file readable $name]} {
        error "no router summary $name"
    }
    set file [open $name]
    set summary [read $file]
    close $file
    if {![regexp {^router (own|open)\s*$} $summary -> router]} {
        error "$name: unread line '[string trim $summary]'"
    }
    set name $build/reports/8_route_congestion.rpt
    if {![file readable $name]} {
        error "no congestion report $name"
    }
    set file [open $name]
    set text [read $file]
    close $file
    set edges [regexp -all -line {^violation type: } $text]
    set entries [regexp -all -line {^\s*bbox = } $text]
    if {$edges != $entries} {
        error "$name: $edges violations but $entries boxes"
    }
    if {$router eq "own"} {
        set file [open $build/8_grt.log]
        set counts [regexp -all -inline -line {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} [read $file]]
        close $file
        set counted [expr {[llength $counts] ? "[lindex $counts end-1] edges over by [lindex $counts end] tracks" : "no edge over"}]
        set over [llength $counts]
        set who "the layout tool's global route"
    } else {
        set file [open $build/8_guides.log]
        set log [read $file]
        close $file
        if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $log -> tracks]} {
            error "$build/8_guides.log: no total overflow in the global router's final table"
        }
        set counted [expr {$tracks ? "overflow $tracks tracks" : "no overflow"}]
        set over [expr {$tracks > 0}]
        set who "OpenROAD's global route"
    }
    if {($edges == 0) == $over} {
        error "the congestion report ($edges edges) and the router's log ($counted) disagree"
    }
    result [expr {$edges == 0}] "global route: $who gave the guides, $edges gcell edges in its congestion report, its last count $counted (target none)"
    finish
}

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set srams [lmap inst $macros { if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { set inst } else continue }]
set partitions [insts_of $partition]

# UTILIZATION
# Measured on the floorplan with the scan netlist: cells and SRAMs of the level over its core, at the
# top less the column of partitions and the channels between them.
if {$stage eq "2_floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] in [lmap p $partitions { $p getMaster }]} continue
        set used [expr {$used + [area [$inst getBBox]]}]
    }
    set available [area $core]
    if {[llength $partitions]} {
        set low [tcl::mathfunc::min {*}[lmap p $partitions { [$p getBBox] yMin }]]
        set high [tcl::mathfunc::max {*}[lmap p $partitions { [$p getBBox] yMax }]]
        set width [[[lindex $partitions 0] getBBox] dx]
        set available [expr {$available - [microns $width] * [microns [expr {$high - $low}]]}]
    }
    set measured [expr {$used / $available}]
    result [expr {abs($measured - $utilization) <= 0.01}] \
        [format "utilization %.1f%% (target %.0f%% within one point)" [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# OUTLINE AND PARTITIONS
if {[llength $partitions]} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] [format "die %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

    set column [lsort -integer -decreasing -index 1 [lmap p $partitions { list [$p getName] [[$p getBBox] yMin] [$p getBBox] [$p getOrient] }]]
    set names [lmap entry $column { lindex $entry 0 }]
    result [expr {$names eq [lsort -dictionary $names]}] "partitions from north to south: $names"
    set xs [lsort -unique [lmap entry $column { [lindex $entry 2] xMin }]]
    result [expr {[llength $xs] == 1}] "partitions stand in one column"
    set orients [lsort -unique [lmap entry $column { lindex $entry 3 }]]
    result [expr {$orients eq "R0"}] "partition orientation $orients"
    set band [microns [expr {[$core xMax] - [[lindex $column 0 2] xMax]}]]
    result [expr {$band > 0}] [format "band between partitions and east core edge %.2f um" $band]
    set gaps {}
    for {set i 1} {$i < [llength $column]} {incr i} {
        lappend gaps [format %.2f [microns [expr {[[lindex $column $i-1 2] yMin] - [[lindex $column $i 2] yMax]}]]]
    }
    result [expr {[tcl::mathfunc::max {*}$gaps] <= 30.0 && [tcl::mathfunc::min {*}$gaps] > 0}] "channels $gaps um (at most 30)"
}

# SRAMS FACE THEIR LOGIC
# Every SRAM of the level stands in the level's own orientation, and the edge that holds its signal
# pins must open onto rows of the core, not onto the core's boundary or another macro.
foreach sram $srams {
    set box [$sram getBBox]
    result [expr {[$sram getOrient] eq $sram_orientation}] "[$sram getName] orientation [$sram getOrient] (target $sram_orientation)"
    set near {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        dict incr near [lindex [lsort -integer -index 1 [list \
            [list south [expr {[$pin yMin] - [$box yMin]}]] [list north [expr {[$box yMax] - [$pin yMax]}]] \
            [list west [expr {[$pin xMin] - [$box xMin]}]] [list east [expr {[$box xMax] - [$pin xMax]}]]]] 0 0]
    }
    set edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $near] 0]
    set reach [dbu [expr {$sram_halo + 2.0}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        south { set y [expr {[$box yMin] - $reach}] }
        north { set y [expr {[$box yMax] + $reach}] }
        west { set x [expr {[$box xMin] - $reach}] }
        east { set x [expr {[$box xMax] + $reach}] }
    }
    set open [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
    foreach other $macros {
        set that [$other getBBox]
        if {$x >= [$that xMin] && $x <= [$that xMax] && $y >= [$that yMin] && $y <= [$that yMax]} { set open 0 }
    }
    result $open "[$sram getName] [$sram getOrient], pins on its $edge edge [expr {$open ? "face the logic" : "face the core edge or a macro"}]"
}

# The rest holds for the placed design.
if {$stage eq "2_floorplan"} {
    finish
}

# KEEP-OUTS
# No row enters an SRAM's halo, and at the top none the column of partitions. Once the cells are on
# rows, none lies there either.
set keepouts {}
foreach sram $srams {
    set box [$sram getBBox]
    set halo [dbu [expr {$sram_halo - 1.0}]]
    lappend keepouts [$sram getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $partitions]} {
    set low [tcl::mathfunc::min {*}[lmap p $partitions { [$p getBBox] yMin }]]
    set high [tcl::mathfunc::max {*}[lmap p $partitions { [$p getBBox] yMax }]]
    set box [[lindex $partitions 0] getBBox]
    lappend keepouts "partition column" [list [$box xMin] $low [$box xMax] $high]
}
set legal [expr {$stage eq "6_place"}]
foreach {name keepout} $keepouts {
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $keepout]} { incr rows }
    }
    set inside 0
    if {$legal} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
            if {[overlaps [box_of [$inst getBBox]] $keepout]} { incr inside }
        }
    }
    result [expr {$rows == 0 && $inside == 0}] "keep-out of $name: $rows rows[expr {$legal ? ", $inside cells" : ""}]"
}
if {[llength $partitions]} {
    foreach p $partitions {
        set box [$p getBBox]
        set covered {}
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[overlaps [box_of $shape] [box_of $box]] && [area $shape] > 0.95 * [area $box]} {
                lappend covered [[$shape getTechLayer] getName]
            }
        }
        set missing [lmap layer $partition_keepout_layers { if {$layer in $covered} continue else { set layer } }]
        result [expr {![llength $missing]}] "routing blockages over [$p getName] on $partition_keepout_layers[expr {[llength $missing] ? ", missing $missing" : ""}]"
    }
}

# PIN SIDES
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $bterm]
    set y [microns [[$bterm getBBox] yMin]]
    incr pins
    if {$level eq $partition} {
        set wanted [expr {[matches_any $name $east_pins] ? "east" : "west"}]
        set band {}
    } elseif {[regexp {^in(\d)_} $name -> port]} {
        set wanted west
        set band [lindex $outline_partition_ys $port]
    } elseif {[regexp {^link(\d)_} $name -> port]} {
        set wanted east
        set band [lindex $outline_partition_ys $port]
    } elseif {[regexp {^(ahb_|time_sync)} $name]} {
        set wanted north
        set band {}
    } elseif {[regexp {^(bist_|test_mode|scan_)} $name]} {
        set wanted south
        set band {}
    } else {
        set wanted west
        set band [expr {[microns [$die dy]] / 3}]
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side"
    } elseif {$band ne "" && ($y < $band || $y > $band + [expr {$name in {clk rst_n} ? $band : $outline_partition_height}])} {
        lappend misplaced "$name at y $y"
    }
}
result [expr {![llength $misplaced]}] "sides of $pins pins[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] 1]
result [expr {$top_signal eq "Metal5"}] "signal routing $signal_layers"
set highest 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
result [expr {$highest <= [[$tech findLayer Metal5] getRoutingLevel]}] "signal pins up to [[$tech findRoutingLayer $highest] getName]"
set supply_layers {}
set over_partitions {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} { lappend supply_layers $layer }
            foreach p $partitions {
                if {$layer ne "TopMetal2" && [overlaps [box_of $box] [box_of [$p getBBox]]] && $layer ni $over_partitions} { lappend over_partitions $layer }
            }
        }
    }
}
set allowed [expr {[llength $partitions] ? {Metal1 Metal5 TopMetal1 TopMetal2} : {Metal1 Metal5 TopMetal1}}]
set extra [lmap layer $supply_layers { if {$layer in $allowed} continue else { set layer } }]
result [expr {![llength $extra]}] "supply on [lsort $supply_layers][expr {[llength $extra] ? ", not allowed: $extra" : ""}]"
if {[llength $partitions]} {
    result [expr {![llength $over_partitions]}] "top supply over the partitions only on TopMetal2[expr {[llength $over_partitions] ? ", also $over_partitions" : ""}]"
}

# PARTITION GRID
# Metal5 must carry straps of both nets across the standard cells, not only over the SRAMs. The grid
# is built after the floorplan, so this is judged on the placed design.
if {$level eq $partition && $stage ne "2_floorplan"} {
    set spans {}
    foreach name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {[$box dx] >= 0.9 * [$core dx]} { incr count }
            }
        }
        lappend spans $count
    }
    result [expr {[lindex $spans 0] > 0 && [lindex $spans 1] > 0}] "Metal5 straps across the core: [lindex $spans 0] VDD, [lindex $spans 1] VSS"
}

# SCAN CHAINS
# A chain is traced from its scan_in pin through buffers to each flop's SCD and on from its Q, until it
# reaches the scan_out pin.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc reached {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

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

set lengths {}
foreach ports $scan_chains {
    lassign $ports scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set last ""
    set fault ""
    while {$fault eq ""} {
        set found [reached $net]
        set outs [lmap item $found { if {[string match *BTerm* $item] && [$item getName] eq $scan_out} { set item } else continue }]
        set scds [lmap item $found { if {[string match *ITerm* $item] && [[$item getMTerm] getName] eq "SCD"} { set item } else continue }]
        if {[llength $outs]} break
        if {[llength $scds] != 1} {
            set fault "breaks after $length flops ([llength $scds] scan inputs follow)"
            break
        }
        set last [[lindex $scds 0] getInst]
        set net [[$last findITerm Q] getNet]
        incr length
    }
    lappend lengths $length
    if {$fault eq "" && $last ne "" && [first_stage $last]} {
        set fault "ends on the synchronizer stage [$last getName]"
    }
    result [expr {$fault eq "" && $length > 0}] "scan chain $scan_in -> $scan_out: $length flops $fault"
}
result [expr {[llength $lengths] == 2}] "[llength $lengths] chains of the level's own"
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {$mean > 0 ? max(abs([lindex $lengths 0] - $mean), abs([lindex $lengths end] - $mean)) / $mean : 1}]
result [expr {$spread <= 0.15}] [format "chain lengths %s within %.1f%% of their mean (at most 15%%)" $lengths [expr {100 * $spread}]]

# The scan controls reach their pins through buffer trees within the library's fanout of 8.
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    set widest 0
    set sinks 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    result [expr {$widest <= 8}] "$port reaches $sinks pins with a fanout of at most $widest"
}

if {[llength $partitions]} {
    # Each partition's two chains reach the top's own scan pins.
    set joined 0
    foreach p $partitions {
        foreach iterm [$p getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match scan_out* $name] && [llength [lmap b [reached [$iterm getNet]] { if {[string match *BTerm* $b] && [string match scan_out* [$b getName]]} { set b } else continue }]] == 1} {
                incr joined
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        foreach item [reached [$bterm getNet]] {
            if {[string match *ITerm* $item] && [[$item getInst] getMaster] eq [[lindex $partitions 0] getMaster] && [string match scan_in* [[$item getMTerm] getName]]} {
                incr joined
            }
        }
    }
    result [expr {$joined == 4 * [llength $partitions]}] "[expr {$joined / 2}] partition chains joined to the top's scan pins (2 for each partition)"
}

finish
