source flow/common.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
load_design [dict get {repair 9_route list 10_eco_start} $step]
set block [ord::get_db_block]
file mkdir $build/reports
set route_report $build/reports/10_eco_drc.rpt

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# MEASURES
# Each corner is timed on its own copy of the extracted parasitics, with the capacitance spread that
# sign-off applies, and the constraints are read again so that the port budgets count from the mean
# arrival with the extracted wires.
proc measure {point} {
    global build platform rc_spread corners route_report level measures
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/10_eco.spef
    set file [open $build/10_eco.spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set file [open $build/10_eco_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_spread $corner] PF"]
        close $file
        read_spef -corner $corner $build/10_eco_$corner.spef
        file delete $build/10_eco_$corner.spef
    }
    file delete $build/10_eco.spef
    read_constraints flow

    drt::check_drc -output_file $route_report
    set file [open $route_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file

    lappend measures [format "%s 10_eco %-8s setup slow wns %7.3f tns %8.3f hold fast wns %7.3f tns %8.3f markers %d" \
        $level $point [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] $markers]
    return $markers
}

proc cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc compare_cells {step before after} {
    global level
    set lines {}
    set counts {resized 0 added 0 removed 0 moved 0}
    dict for {name cell} $after {
        set master [lindex $cell 0]
        if {![dict exists $before $name]} {
            dict incr counts added
            lappend lines "$level 10_eco $step added $name $master"
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne $master} {
            dict incr counts resized
            lappend lines "$level 10_eco $step resized $name [lindex $old 0] to $master"
        } elseif {$old ne $cell} {
            dict incr counts moved
            lappend lines [format "%s 10_eco %s moved %s from %.2f %.2f to %.2f %.2f um" $level $step $name \
                [microns [lindex $old 1]] [microns [lindex $old 2]] [microns [lindex $cell 1]] [microns [lindex $cell 2]]]
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
            lappend lines "$level 10_eco $step removed $name [lindex $cell 0]"
        }
    }
    lappend lines "$level 10_eco $step [join [lmap {kind count} $counts {concat $kind $count}] {, }]"
}

proc antenna_repair {} {
    global antenna_cell antenna_margin route_report route_iterations
    for {set round 0} {[check_antennas] > 0 && $round < 3} {incr round} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_route -output_drc $route_report -droute_end_iter $route_iterations
    }
}

# PARTITION CLOCKS
# The tree builder places each partition's clock pin by the insertion of its timing view and by wires
# estimated at placement, and the extracted top tree comes out later than estimated, which left the
# partitions' registers 0.21 ns ahead of the top's at run r20. Buffers in front of each partition's clock
# pin bring its registers' mean to the top registers' mean at the slow corner. The partition's slow view
# session gives its registers' mean behind the pin for several pin slews. The buffers' delay is known
# only once they are routed and extracted, so a round after each route adds or removes one buffer a pin.
proc partition_insertion {slew} {
    global partition_views
    set name $partition_views/reports/clock_insertion_slow.txt
    set file [open $name]
    set points {}
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {slew ([0-9.]+) ns registers' mean clock arrival ([0-9.]+) ns} $line -> at mean]} {
            error "unread line in $name: $line"
        }
        lappend points [list $at $mean]
    }
    close $file
    if {[llength $points] < 2} {
        error "$name gives fewer than two slews"
    }
    set points [lsort -real -index 0 $points]
    set slew [expr {min(max($slew, [lindex $points 0 0]), [lindex $points end 0])}]
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low x0 y0
        lassign $high x1 y1
        if {$slew <= $x1} {
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

proc route_nets {names} {
    global block route_report route_iterations global_route_options
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$global_route_options
    detailed_route -output_drc $route_report -droute_end_iter $route_iterations
}

proc balance_partition_clocks {} {
    global block partition partition_clock_buffer partition_clock_tolerance partition_clock_stages \
        partition_clock_rounds partition_clock_step_guess balance_lines
    set chains {}
    foreach inst [insts_of $partition] {
        dict set chains [$inst getName] {}
    }
    for {set round 1} {$round <= $partition_clock_rounds} {incr round} {
        set top_mean [register_mean]
        set changed {}
        set touched {}
        set lines {}
        global_route -start_incremental
        dict for {name chain} $chains {
            set pin [get_pins $name/clk]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max_rise]
            set insertion [partition_insertion $slew]
            set error [expr {$arrival + $insertion - $top_mean}]
            lappend lines [format "%s 10_eco round %d partition clock %s/clk through %d buffers: arrival %.3f ns, slew %.3f ns, registers' mean %.3f against the top's %.3f ns" \
                $::level $round $name [llength $chain] $arrival $slew [expr {$arrival + $insertion}] $top_mean]
            if {abs($error) <= $partition_clock_tolerance} continue
            if {$error > 0} {
                # A chain only loses a buffer whose removal comes nearer to the mean.
                if {![llength $chain]} continue
                set last [lindex $chain end]
                set input [get_pins $last/A]
                set step [expr {$arrival - [get_property $input arrival_max_rise]}]
                if {$error < $step / 2.0} continue
                unset_dont_touch [get_cells $last]
                lappend touched [get_full_name [get_nets -of_objects $input]]
                remove_buffers [get_cells $last]
                dict set chains $name [lrange $chain 0 end-1]
                lappend changed $name
            } else {
                # A chain only gains a buffer that comes nearer to the mean, its delay taken from the
                # chain's last buffer.
                if {[llength $chain] >= $partition_clock_stages} continue
                set step $partition_clock_step_guess
                if {[llength $chain]} {
                    set step [expr {$arrival - [get_property [get_pins [lindex $chain end]/A] arrival_max_rise]}]
                }
                if {$step > -2.0 * $error} continue
                set iterm [[$block findInst $name] findITerm clk]
                set box [$iterm getBBox]
                set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
                    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
                    -buffer_name ${name}_clock_${round}_ -net_name ${name}_clock_${round}_]
                set_dont_touch [get_cells [$buffer getName]]
                dict set chains $name [concat $chain [list [$buffer getName]]]
                lappend changed [$buffer getName]
            }
        }
        set balance_lines [concat $balance_lines $lines]
        puts [join $lines \n]
        if {![llength $changed]} {
            global_route -end_incremental
            break
        }
        set locked {}
        set new [concat {*}[dict values $chains]]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach name [dict keys $chains] {
            lappend touched [[[[$block findInst $name] findITerm clk] getNet] getName]
        }
        foreach name $new {
            foreach term [[$block findInst $name] getITerms] {
                if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                    lappend touched [[$term getNet] getName]
                }
            }
        }
        route_nets $touched
        measure "round $round"
    }
}

# ROUTED REPAIR
# The repair is a step of its own ahead of the change list, so that the database it leaves is the same
# whatever the list holds, and an entry changes only what it names and the nets it touches. That
# database is the start of every change list and of the sign-off's frozen comparison.
if {$step eq "repair"} {
    set balance_lines {}
    measure routed
    set before [cells]
    if {[llength [insts_of $partition]]} {
        balance_partition_clocks
    }
    run_hook routed_repair
    set repair_lines [compare_cells repair $before [cells]]
    measure repaired
    set file [open $build/reports/10_eco_start.txt w]
    puts $file [join [concat $balance_lines $measures $repair_lines] \n]
    close $file
    file copy -force $route_report $build/reports/10_eco_start_drc.rpt
    write_db $build/10_eco_start.odb
    exit
}
set file [open $build/reports/10_eco_start.txt]
set start_lines [split [string trim [read $file]] \n]
close $file

# CHANGE LIST
# One entry a line, words apart, with # starting a comment. Every name must match exactly one object
# of the repaired database, and an entry that cannot be applied stops the stage. CHANGES may name
# another list for a trial.
set changes [expr {[info exists ::env(CHANGES)] ? $::env(CHANGES) : "eco/$level.txt"}]
set file [open $changes]
set entries [split [read $file] \n]
close $file

proc entry_error {message} {
    global changes number
    error "$changes line $number: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { entry_error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { entry_error "no signal net $name" }
    return $net
}

proc find_pin {name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} { entry_error "$name is not INSTANCE/PIN" }
    set iterm [[find_inst $inst_name] findITerm $term_name]
    if {$iterm eq "NULL"} { entry_error "no pin $name" }
    return $iterm
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [get_lib_cells -quiet $name] eq ""} { entry_error "no library cell $name" }
    return $master
}

proc find_buffer_master {name} {
    find_master $name
    if {![get_property [lindex [get_lib_cells $name] 0] is_buffer]} { entry_error "$name is not a buffer" }
}

# Spares and their tie nets are held from repair, and the database refuses to rewire a held cell or
# net. An entry that rewires one lifts the hold for its own edit alone.
proc held {args} {
    lmap object $args { if {$object ne "NULL" && [$object isDoNotTouch]} { set object } else continue }
}

proc release {objects} {
    foreach object $objects { $object setDoNotTouch 0 }
}

proc hold {objects} {
    foreach object $objects { $object setDoNotTouch 1 }
}

set unedited [cells]
set entry_lines {}
set kinds {}
set edited {}
set touched {}
set applied 0
set number 0
global_route -start_incremental
foreach entry $entries {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $entry {}]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        resize {
            if {[llength $arguments] != 2} { entry_error "resize takes INSTANCE MASTER" }
            lassign $arguments name master_name
            set inst [find_inst $name]
            find_master $master_name
            set old_master [[$inst getMaster] getName]
            if {![replace_cell $name $master_name]} { entry_error "$name cannot take $master_name" }
            lappend edited [$inst getName]
            set done "resize $name $old_master to $master_name"
        }
        buffer {
            if {[llength $arguments] != 2} { entry_error "buffer takes NET MASTER" }
            lassign $arguments net_name master_name
            find_net $net_name
            find_buffer_master $master_name
            set buffer [insert_buffer -buffer_cell $master_name -net $net_name \
                -buffer_name eco_line${number}_buffer_ -net_name eco_line${number}_net_]
            set name [get_full_name $buffer]
            lappend edited [[find_inst $name] getName]
            lappend touched [[find_net $net_name] getName]
            set done "buffer $net_name with $name ($master_name)"
        }
        buffer_loads {
            if {[llength $arguments] < 2} { entry_error "buffer_loads takes MASTER PIN..." }
            set master_name [lindex $arguments 0]
            set pins [lrange $arguments 1 end]
            find_buffer_master $master_name
            set nets {}
            foreach pin $pins {
                set net [[find_pin $pin] getNet]
                if {$net eq "NULL"} { entry_error "$pin is not connected" }
                lappend nets [$net getName]
            }
            if {[llength [lsort -unique $nets]] != 1} { entry_error "the load pins lie on more than one net" }
            set buffer [insert_buffer -buffer_cell $master_name -load_pins [get_pins $pins] \
                -buffer_name eco_line${number}_buffer_ -net_name eco_line${number}_net_]
            set name [get_full_name $buffer]
            lappend edited [[find_inst $name] getName]
            lappend touched [lindex $nets 0]
            set done "buffer [join $pins { }] with $name ($master_name)"
        }
        unbuffer {
            if {[llength $arguments] != 1} { entry_error "unbuffer takes INSTANCE" }
            set name [lindex $arguments 0]
            set inst [find_inst $name]
            set master_name [[$inst getMaster] getName]
            if {![get_property [lindex [get_lib_cells $master_name] 0] is_buffer]} { entry_error "$name is not a buffer" }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            # Called with no instance, the removal strips every buffer of the design, clock tree
            # included, so it gets exactly the one instance found above.
            remove_buffers [get_cells $name]
            if {[$block findInst $name] ne "NULL"} { entry_error "$name was not removed" }
            set done "unbuffer $name ($master_name)"
        }
        disconnect {
            if {[llength $arguments] != 1} { entry_error "disconnect takes INSTANCE/PIN" }
            set pin [lindex $arguments 0]
            set iterm [find_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { entry_error "$pin is not on a signal net" }
            set objects [held [$iterm getInst] $net]
            release $objects
            disconnect_pin [$net getName] $pin
            hold $objects
            lappend touched [$net getName]
            set done "disconnect $pin from [$net getName]"
        }
        connect {
            if {[llength $arguments] != 2} { entry_error "connect takes INSTANCE/PIN NET" }
            lassign $arguments pin net_name
            set iterm [find_pin $pin]
            if {[$iterm getNet] ne "NULL"} { entry_error "$pin is connected, disconnect it first" }
            set net [find_net $net_name]
            set objects [held [$iterm getInst] $net]
            release $objects
            connect_pin $net_name $pin
            hold $objects
            lappend touched [$net getName]
            set done "connect $pin to $net_name"
        }
        create_net {
            if {[llength $arguments] != 1} { entry_error "create_net takes NET" }
            set net_name [lindex $arguments 0]
            if {[$block findNet $net_name] ne "NULL"} { entry_error "a net $net_name exists" }
            make_net $net_name
            set done "create_net $net_name"
        }
        remove_net {
            if {[llength $arguments] != 1} { entry_error "remove_net takes NET" }
            set net_name [lindex $arguments 0]
            set net [find_net $net_name]
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { entry_error "$net_name still has pins" }
            delete_net $net_name
            set done "remove_net $net_name"
        }
        default {
            entry_error "unknown entry [lindex $words 0]"
        }
    }
    incr applied
    lappend kinds [lindex $words 0]
    lappend entry_lines "$level 10_eco line $number $done"
}
set entry_lines [linsert $entry_lines 0 "$level 10_eco change list $changes, $applied entries"]
set rewire_only [expr {[llength [lsearch -all -inline -not -regexp $kinds {^(disconnect|connect|create_net|remove_net)$}]] == 0}]

# INCREMENTAL ROUTE
# Only new and resized cells are legalized. The rest stay locked, so that their wires stay valid. A
# list that only rewires pins has nothing to legalize.
if {[llength $edited]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $edited} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

foreach name $edited {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental {*}$global_route_options
if {$applied} {
    detailed_route -output_drc $route_report -droute_end_iter $route_iterations
}

# ANTENNAS
# A list that only rewires pins gets no antenna repair, because a diode would change the base layers.
# An antenna violation then stops the stage.
if {$rewire_only} {
    lappend entry_lines "$level 10_eco rewiring only, no antenna repair"
} else {
    antenna_repair
}
set antennas [check_antennas -report_file $build/reports/10_eco_antenna.rpt]
set edit_lines [compare_cells edit $unedited [cells]]

# CHECKS
# The report and the DEF are written before the stage fails on a fault, for a look.
set markers [measure edited]
file delete -force $build/reports/10_eco_placement.rpt
set legal [expr {![catch {check_placement -report_file_name $build/reports/10_eco_placement.rpt}]
    && ![file exists $build/reports/10_eco_placement.rpt]}]
set placement [expr {$legal ? {legal} : {illegal}}]

set lines [concat $entry_lines $start_lines $measures $edit_lines]
lappend lines "$level 10_eco antenna violations $antennas" "$level 10_eco placement $placement"
set file [open $build/reports/10_eco.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

write_db $build/10_eco.odb
write_def $build/10_eco.def
if {$markers || $antennas || !$legal} {
    error "the layout of $level after its change list has faults: $markers router markers, $antennas antenna violations, placement $placement"
}
