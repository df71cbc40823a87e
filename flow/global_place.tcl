source flow/common.tcl
load_design 3_pdn
set block [ord::get_db_block]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PLACEMENT
# A first pass without the pins gives the pin placer the cells' places, and the second pass places
# against the final pins. The pin constraints of the floorplan are kept in the database.
global_placement -skip_io -density $place_density
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
global_placement -timing_driven -routability_driven -density $place_density

# PARTITION COLUMN
# The placer leaves some cells over the column of partitions and in the band east of it, from where
# their wires to the spine run round the partitions. Every such cell goes back beside the column at
# its own height, unless one of its small nets reaches a port or partition pin on the east side.
set partitions [insts_of $partition]
if {[llength $partitions]} {
    set column_west [tcl::mathfunc::min {*}[lmap p $partitions { [$p getBBox] xMin }]]
    set column_east [tcl::mathfunc::max {*}[lmap p $partitions { [$p getBBox] xMax }]]
    set middle [expr {($column_west + $column_east) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 <= $column_west} continue
        set east 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
            foreach bterm [$net getBTerms] {
                if {[[$bterm getBBox] xMin] >= $column_east} { set east 1 }
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock] && [[$other getBBox] xMin] > $middle} { set east 1 }
            }
        }
        if {$east} {
            if {[$box xMin] < $column_east} {
                $inst setLocation [expr {$column_east + [dbu $partition_halo]}] [$box yMin]
                incr moved
            }
        } else {
            $inst setLocation [expr {$column_west - [$box dx] - [dbu $partition_halo]}] [$box yMin]
            incr moved
        }
    }
    puts "cells moved off the partition column and the east band: $moved"
}

# SPARE CELLS
source flow/spares.tcl

# RULES
# Cells are not yet on rows, so the grid is checked for its own connections and the cells for their
# supply nets.
set faults {}

if {$unmatched} {
    lappend faults "constraints: $unmatched names in constraints/${level}_flow.sdc match nothing"
}

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay }
if {[regexp {(\d+) unconstrained endpoints?} $report -> count]} {
    puts $report
    lappend faults "constraints: $count unconstrained endpoints"
}
set open_ports {}
foreach {line port} [regexp -all -inline -line {^\s+(\S+)$} $report] {
    if {[get_ports -quiet $port] ne "" && $port ni $asynchronous_inputs} { lappend open_ports $port }
}
if {[llength $open_ports]} {
    lappend faults "constraints: ports without a delay: $open_ports"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid" }
        }
    }
}
if {$open} {
    lappend faults "supply: $open supply pins are on no supply net"
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -floorplanning -net $net -error_file $build/4_gpl_$net.grid.rpt } message]} {
        lappend faults "supply: $net grid is not connected ($message)"
    }
}

if {[llength $faults]} {
    error "global placement of $level breaks the rules:\n  [join $faults "\n  "]"
}

write_db $build/4_gpl.odb
write_def $build/4_gpl.def
