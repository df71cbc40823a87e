set level $::env(LEVEL)
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
# The kit's extraction rules are nominal, and sign-off spreads the capacitance by these factors.
set rc_spread {slow 1.12 typ 1.0 fast 0.88}
set sram_masters {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set partition barito_link
# The top's layout up to its change list reads the views of the partition's start database, so that
# the partition's change list leaves the top's start as it was.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "$build/../$partition"}]

source flow/$level.tcl

# LIBRARIES
# The top sees the partition through its abstract and the timing view of each corner.
proc read_lefs {} {
    global kit platform sram_masters level partition partition_views
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    if {$level ne $partition} {
        read_lef $partition_views/$partition.lef
    }
}

proc read_libraries {{only {}}} {
    global kit corners corner_files sram_masters level partition partition_views
    set wanted [expr {$only eq "" ? $corners : $only}]
    if {[llength $wanted] > 1} {
        define_corners {*}$wanted
    }
    foreach corner $wanted {
        set which [expr {[llength $wanted] > 1 ? [list -corner $corner] : {}}]
        lassign [dict get $corner_files $corner] cells srams
        read_liberty {*}$which $kit/sg13g2_stdcell/lib/$cells.lib
        foreach master $sram_masters {
            read_liberty {*}$which $kit/sg13g2_sram/lib/${master}_$srams.lib
        }
        if {$level ne $partition} {
            read_liberty {*}$which $partition_views/${partition}_$corner.lib
        }
    }
}

# CONSTRAINTS
# Names in the SDC that match nothing are only warned of by the timer, so the warnings are kept and
# counted here. The stage that holds the design to its constraints stops on them.
proc read_constraints {mode} {
    global level unmatched
    with_output_to_variable log { read_sdc constraints/${level}_$mode.sdc }
    puts -nonewline $log
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} $log]
}

# TOOL OPTIONS
# Options and steps that only the present layout tool has come from its hooks file. Without one, the
# stages run on OpenROAD's commands alone.
set clock_tree_options {}
set global_route_options {}

proc run_hook {name} {
    if {[llength [info procs ::hook_$name]]} {
        uplevel #0 ::hook_$name
    }
}

# PARASITICS
# The make include may name a file of settings that only the present layout tool knows.
proc read_parasitics_model {} {
    global platform
    source $platform/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Each corner of a routed stage is timed on its own file of extracted parasitics.
proc read_extracted {{only {}}} {
    global build corners
    set wanted [expr {$only eq "" ? $corners : $only}]
    foreach corner $wanted {
        set which [expr {[llength $wanted] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$which $build/final_$corner.spef
    }
}

proc load_design {stage {mode flow}} {
    global build dont_use signal_layers
    read_libraries
    read_db $build/$stage.odb
    read_constraints $mode
    read_parasitics_model
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um up.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# QUERIES
proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The timer lists an output pin without a net (a spare cell's) as an unannotated driver. Such a pin
# has no wire to extract, so it is counted apart, and only drivers on a net count as unannotated.
proc unannotated_drivers {report} {
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $report \
            -> count listed partial]} {
        error "no annotation counts in:\n$report"
    }
    set pins [regexp -all -inline -line {\S+} $listed]
    if {[llength $pins] != $count} {
        error "$count unannotated drivers counted, [llength $pins] listed"
    }
    set wired {}
    set open 0
    foreach name $pins {
        # OpenSTA gives NULL for the net of an open pin, and the layout tool nothing.
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && $net ne "NULL"} {
            lappend wired $name
        } else {
            incr open
        }
    }
    list $wired $open $partial
}

# The mean clock arrival at the registers at the slow corner. Registers are the clock pins of cells,
# not of blocks, so neither the SRAMs nor a partition count.
proc register_mean {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        error "no register clock pins in $::level"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# DANGLING CELLS
# Repair can leave a buffer or inverter whose output drives nothing, which has no wire to extract. Such
# cells go, and the cells that fed only them after them. Spares and held cells stay.
proc remove_dangling_cells {} {
    set removed 0
    while 1 {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
            set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
            if {![llength $outputs]} continue
            set used 0
            foreach term $outputs {
                set net [$term getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
            }
            if {!$used} { lappend found $inst }
        }
        if {![llength $found]} break
        foreach inst $found {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$term isOutputSignal]} {
                    $term disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "dangling cells removed: $removed"
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
