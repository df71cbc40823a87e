source flow/common.tcl
set view $::env(VIEW)

# A timing view is written in a session that holds its own corner alone: with several corners loaded,
# every view takes the slow corner's clock to output.
if {$view eq "lef"} {
    read_libraries
    read_db $build/6_place.odb
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
} else {
    read_libraries $view
    read_db $build/6_place.odb
    set ::port_drivers 0
    read_constraints func
    read_parasitics_model
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
}
