source flow/common.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ni {5_scan 6_place}}]

# DESIGN
# Power is estimated at the typical corner in the functional mode, with the cells' typical view of the
# platform, whose internal power tables differ from the kit's copy. OpenROAD reads the stage's DEF.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {$level ne $partition} {
    read_liberty $partition_views/${partition}_typ.lib
}
read_lefs
read_def $build/$stage.def

# CLOCKS
# Once the tree is built, the clock pins take the simulated activity and the tree's own slews, with no
# clock declared, as for every other net. Before it, the clocks are ideal.
if {$::clock_tree_built} {
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] eq "output"} {
            set_load -pin_load 0.02 $port
        }
    }
} else {
    read_constraints func
}

# PARASITICS
# Before the tree the clocks are ideal, so the estimate leaves out the clock tree's own buffers.
switch $stage {
    5_scan - 6_place - 7_cts {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    final { read_spef $build/final.spef }
    default { error "no parasitics for stage $stage" }
}

# ACTIVITY
# The workload run of the testbench on this stage's netlist gives each net's toggles and time high.
# Every pin of a net takes the net's figures. Nets of the models inside the SRAMs are skipped.
set activity $::env(ACTIVITY)
set scope [split $::env(ACTIVITY_SCOPE) /]
set handle [open $activity]
set path {}
set duration 0
set nets 0
set missing 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend path $name
        continue
    }
    if {[regexp {^\(NET} $line]} {
        lappend path (NET)
        continue
    }
    if {[regexp {^\s*\)\s*$} $line]} {
        set path [lrange $path 0 end-1]
        continue
    }
    if {$path ne [concat $scope (NET)]} continue
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net low high unknown toggles]} {
        set found [get_nets -quiet [string map {\\. . \\$ $} $net]]
        if {$found eq ""} {
            incr missing
            continue
        }
        set density [expr {$toggles / ($duration * 1e-3)}]
        set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.0}]
        set_power_activity -pins [get_pins -quiet -of_objects $found] -density $density -duty $duty
        incr nets
    } else {
        error "unparsed activity line: $line"
    }
}
close $handle
if {$duration == 0 || $nets == 0} {
    error "no activity of scope $::env(ACTIVITY_SCOPE) in $activity"
}
puts "power estimate: $nets nets annotated, $missing names not in the design"
with_output_to_variable annotated { report_activity_annotation }
puts $annotated
set pins 0
set unannotated -1
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotated] {
    incr pins $count
    if {$source eq "unannotated"} {
        set unannotated $count
    }
}
if {$unannotated < 0 || $pins == 0} {
    error "no annotation summary in report_activity_annotation"
}
set share [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "power estimate: %d of %d pins carry the workload's activity (%.1f%%)" [expr {$pins - $unannotated}] $pins $share]
if {$share < 95.0} {
    error [format "only %.1f%% of the pins carry the workload's activity" $share]
}

# REPORT
report_power
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power estimate: %s %s %.3f mW" $level $stage [expr {$total * 1e3}]]

# INSTANCES
# Each instance's figures, in the columns of sign-off's table, for the breakdown by unit.
set table [open $build/reports/power_${stage}_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
