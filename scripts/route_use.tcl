# Writes each routing layer's capacity and use at every gcell of a level's global route, for the
# congestion picture. The global router keeps, for each gcell and layer, the layer's whole track
# count and its use with the layer adjustment and the blockages counted as used.
# ROUTE=open routes the global-route stage's DEF again with OpenROAD's global router, the level's layers
# and its adjustments, as the guides for detailed routing are made, and writes the grid, the route's
# wires and its guides. ROUTE=stored writes the grid that the layout tool's own route left in the
# stage's database, then routes that placement again in the same tool and writes the new grid and
# wires, which give the tool's adjustments and blockages.
source flow/common.tcl
set out $::env(ROUTE_USE)
set route $::env(ROUTE)
file mkdir $out

proc write_grid {file_name} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "no gcell grid for $file_name"
    }
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    set file [open $file_name w]
    puts $file "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
    puts $file "columns $columns"
    puts $file "rows $rows"
    set layers 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set total 0
        for {set column 0} {$column < [llength $columns]} {incr column} {
            for {set row 0} {$row < [llength $rows]} {incr row} {
                set capacity [$grid getCapacity $layer $column $row]
                set total [expr {$total + $capacity}]
                puts $file "$name $column $row $capacity [$grid getUsage $layer $column $row]"
            }
        }
        if {$total > 0} {
            incr layers
        }
    }
    close $file
    puts "route use: [file tail $file_name], [llength $columns] x [llength $rows] gcells, $layers layers with capacity"
}

proc write_wires {file_name} {
    if {[llength [info procs ::hook_write_wires]]} {
        ::hook_write_wires $file_name
    } else {
        grt::write_segments $file_name
    }
}

# The layout tool's hooks give its route options and its command for the wires.
proc route_again {} {
    global signal_layers layer_adjustments global_route_options
    foreach hooks {LAYOUT_HOOKS PICTURE_HOOKS} {
        if {[info exists ::env($hooks)]} {
            uplevel #0 [list source $::env($hooks)]
        }
    }
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route {*}$global_route_options -allow_congestion
}

if {$route eq "open"} {
    read_lefs
    read_def $build/8_grt.def
    route_again
    write_guides $out/open.guide
    write_grid $out/open_grid.txt
    write_wires $out/open.segments
} elseif {$route eq "stored"} {
    read_db $build/8_grt.odb
    write_grid $out/stored_grid.txt
    route_again
    write_grid $out/again_grid.txt
    write_wires $out/again.segments
} else {
    error "ROUTE is '$route', not open or stored"
}
