set block [ord::get_db_block]
set db [ord::get_db]

# KINDS
# A spare flop would be held from repair, and a held flop stops the clock tree builder.
foreach {kind master_name count} [concat $spare_kinds [list tie $spare_tie 1]] {
    set cell [get_lib_cells -quiet $master_name]
    if {[$db findMaster $master_name] eq "NULL" || $cell eq ""} {
        error "spare kind $kind: no library cell $master_name"
    }
    if {[get_property [lindex $cell 0] is_sequential]} {
        error "spare kind $kind: $master_name is sequential"
    }
}

# GROUP
# A group holds the kinds of the level's settings, each named spare_GROUP_KIND with an index, and the
# tie cells that hold their inputs low. The cells are set out in rows of about the group's width around
# its centre, and detailed placement puts them on rows with the rest.
proc place_spare_group {group x y} {
    global block db spare_kinds spare_tie spare_tie_fanout spare_group_width
    set cells {}
    set inputs {}
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }

    set tie_master [$db findMaster $spare_tie]
    set tie_output [lindex [lmap mterm [$tie_master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue }] 0]
    set ties {}
    set nets {}
    for {set index 0} {$index * $spare_tie_fanout < [llength $inputs]} {incr index} {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$index]
        set net [odb::dbNet_create $block spare_${group}_low$index]
        [$tie findITerm $tie_output] connect $net
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        lappend nets $net
    }

    # Placement
    set members [concat $ties $cells]
    set row_height [$tie_master getHeight]
    set width [dbu $spare_group_width]
    set total 0
    foreach inst $members { incr total [[$inst getMaster] getWidth] }
    set rows [expr {($total + $width - 1) / $width}]
    set left [expr {$x - $width / 2}]
    set cursor_x $left
    set cursor_y [expr {$y - $rows * $row_height / 2}]
    foreach inst $members {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor_x + $cell_width > $left + $width && $cursor_x > $left} {
            set cursor_x $left
            incr cursor_y $row_height
        }
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        incr cursor_x $cell_width
    }

    # Repair, buffering and the tree builder must leave the group as it is.
    foreach inst $members { set_dont_touch [get_cells [$inst getName]] }
    foreach net $nets { set_dont_touch [get_nets [$net getName]] }
    list [llength $cells] [llength $ties]
}

# KEEP-OUTS
# Every macro with its halo, and at the top the column of partitions together with its channels and
# the band east of it. A group's centre keeps half a group's width more from each.
proc halo_of {inst} {
    global partition partition_halo sram_halo
    dbu [expr {[[$inst getMaster] getName] eq $partition ? $partition_halo : $sram_halo}]
}

set keepouts {}
set reach [dbu [expr {$spare_group_width / 2}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[halo_of $inst] + $reach}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
if {[llength $partitions]} {
    lappend keepouts [list [expr {$column_west - [dbu $partition_halo] - $reach}] [$core yMin] [$core xMax] [$core yMax]]
}

proc kept_out {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set spare_count 0
set tie_count 0
set group_count 0
proc record_group {group x y where} {
    global spare_count tie_count group_count
    lassign [place_spare_group $group $x $y] spares ties
    incr spare_count $spares
    incr tie_count $ties
    incr group_count
    puts [format "spare group %-8s at %8.2f %7.2f um, %s: %d cells, %d ties" $group [microns $x] [microns $y] $where $spares $ties]
}

# MACRO PIN EDGES
# The groups of a macro stand evenly along its pin edge, just outside the halo, where the capture
# registers of the SRAMs and the spine's ends at the partitions lie.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set counts {north 0 south 0 east 0 west 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set distances [list south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
        dict incr counts [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

set edge_index 0
foreach {pattern count} $spare_edge_groups {
    foreach inst [insts_of $pattern] {
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set offset [expr {[halo_of $inst] + $reach + [dbu 1.0]}]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {($index + 0.5) / $count}]
            set x [expr {round([$box xMin] + $along * [$box dx])}]
            set y [expr {round([$box yMin] + $along * [$box dy])}]
            switch $edge {
                south { set y [expr {[$box yMin] - $offset}] }
                north { set y [expr {[$box yMax] + $offset}] }
                west { set x [expr {[$box xMin] - $offset}] }
                east { set x [expr {[$box xMax] + $offset}] }
            }
            record_group [format edge%02d $edge_index] $x $y "$edge edge of [$inst getName]"
            incr edge_index
        }
    }
}

# SPREAD
# The placed cells are cut in turn across the longer side of their box into shares of equal count, one
# for each group, and each group goes to the cell nearest the centre of its share. The groups then
# follow the logic and stay out of empty core.
proc spread_sites {points count} {
    if {$count == 1} {
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        set best [lindex $points 0]
        set best_distance inf
        foreach point $points {
            lassign $point x y
            set distance [expr {($x - $mean_x) ** 2 + ($y - $mean_y) ** 2}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        return [list $best]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first) / $count)}]
    concat [spread_sites [lrange $sorted 0 $cut-1] $first] [spread_sites [lrange $sorted $cut end] [expr {$count - $first}]]
}

set points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![kept_out $x $y]} { lappend points [list $x $y] }
}
set spread_index 0
foreach site [spread_sites $points $spare_spread_groups] {
    lassign $site x y
    record_group [format spread%02d $spread_index] $x $y "spread"
    incr spread_index
}

global_connect
puts "spare cells: $spare_count in $group_count groups, with $tie_count tie cells"
