source flow/common.tcl
set view $::env(VIEW)

# The views come from the routed partition, so that the top sees its final pins, obstructions, clock
# latency and port timing.
if {$view eq "lef"} {
    read_libraries
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
} else {
    # A timing view is written in a session that holds its own corner alone: with several corners
    # loaded, every view takes the slow corner's clock to output. A view named MODE_CORNER is timed
    # with that mode's constraints, and a plain CORNER with func.
    set mode func
    set corner $view
    regexp {^([a-z]+)_(slow|typ|fast)$} $view -> mode corner
    read_libraries $corner
    read_db $build/final.odb
    read_parasitics_model
    read_extracted $corner
    set ::port_drivers 0
    set ::clock_tree_built 1
    read_constraints $mode
    write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib

    # The top brings its partition clock pins to the time at which the registers' mean arrival meets its
    # own registers' mean. That arrival depends on the slew at the clock pin, so the partition gives it
    # for several.
    if {$mode eq "func" && [info exists clock_insertion_slews]} {
        set lines {}
        foreach slew $clock_insertion_slews {
            set_input_transition $slew [get_ports clk]
            lappend lines [format "%s slew %.3f ns registers' mean clock arrival %.4f ns at the %s corner" \
                $level $slew [register_mean] $corner]
        }
        file mkdir $build/reports
        set file [open $build/reports/clock_insertion_$corner.txt w]
        puts $file [join $lines \n]
        close $file
    }
}
