source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set below [expr {[info exists ::env(SLACK_BELOW)] ? $::env(SLACK_BELOW) : 0.0}]
set output $::env(CLASSES)
set ::clock_tree_built [expr {$stage ne "6_place"}]
load_design $stage $mode

switch $stage {
    6_place - 7_cts { estimate_parasitics -placement }
    8_grt { estimate_parasitics -global_routing }
    default {
        read_extracted
        read_constraints $mode
    }
}

# CLASSES
# A path's class is the unit of its start and of its end: a port name without its index, or the first
# two levels of the instance name with every index taken out, so that the sixteen streams, the four
# inputs and the queue entries each fall into one class.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} [get_full_name $pin] {} name
        regsub {\d+_} $name {*_} name
        return "port $name"
    }
    set name [get_full_name [get_property $pin instance]]
    set parts [split $name /]
    set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] /]
    regsub {\$.*} $unit {} unit
    regsub -all {\[\d+\]} $unit {} unit
    regsub -all {\d+} $unit {*} unit
    return $unit
}

set lines {}
foreach corner {slow fast} kind {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max $below \
                   -group_path_count 100000 -endpoint_path_count 1]
    set classes [dict create]
    foreach path $paths {
        set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack 0.0]
        }
        lassign [dict get $classes $key] count worst total
        if {$slack < $worst} { set worst $slack }
        dict set classes $key [list [incr count] $worst [expr {$total + min($slack, 0.0)}]]
    }
    lappend lines [format "%s %s %s %s %s: %d endpoints below %.3f ns, %d classes" \
        $level $stage $mode $corner $check [llength $paths] $below [dict size $classes]]
    set sorted [lsort -real -index 2 [lmap key [dict keys $classes] {list $key {*}[dict get $classes $key]}]]
    foreach entry [lrange $sorted 0 39] {
        lassign $entry key count worst total
        lappend lines [format "  %7.3f %9.3f %6d  %s" $worst $total $count $key]
    }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
