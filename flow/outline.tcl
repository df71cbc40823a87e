set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout uses the flow platform's LEFs, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
namespace eval link { source flow/barito_link.tcl }
namespace eval top { source flow/barito_er.tcl }

set db [ord::get_db]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set track_y 0.42

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# The core's corner has to sit on the row and site grid.
set margin_x [snap_up $top::die_margin $site_width]
set margin_y [snap_up $top::die_margin $row_height]

# AREAS OF THE SCAN NETLISTS
# The netlists are counted as the floorplan leaves them: every flip-flop at the size of its scan twin,
# and without the buffers of synthesis, which the floorplan removes.
proc scan_area {table} {
    global db dbu
    set area 0.0
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name count
        if {[string match sg13g2_buf_* $name]} continue
        regsub {^sg13g2_(dfrbpq?_[0-9])$} $name {sg13g2_s\1} name
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "outline: no LEF gives $name" }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    close $file
    return $area
}
set build $::env(BUILD_ROOT)
set partition_area [scan_area $build/barito_link/synth_masters.tsv]
set top_area [scan_area $build/barito_er/synth_masters.tsv]

# OUTLINE FOR A DIE HEIGHT
# The partitions fill the core height in one column, so the die height fixes their height, their core
# area fixes their width, and the top keeps what is left of the core beside them. The partition core is
# a whole number of rows, and its margin takes up the rest of the height. One row more or less moves
# the top's utilization by several points, which a taller margin evens out.
proc outline {height rows} {
    global partition_area site_width row_height track_y margin_x margin_y
    set partition_core_height [expr {$rows * $row_height}]
    set partition_height [snap_down [expr {($height - 2 * $margin_y - 3 * $top::channel) / 4}] $track_y]
    set partition_height [expr {max($partition_height, [snap_up [expr {$partition_core_height + 2 * $link::margin_y}] $track_y])}]
    set partition_core_y [snap_down [expr {($partition_height - $partition_core_height) / 2}] $row_height]
    set partition_core_width [snap_up [expr {$partition_area / $link::utilization / $partition_core_height}] $site_width]
    set partition_width [expr {$partition_core_width + 2 * $link::margin_x}]
    set core_height [snap_up [expr {4 * $partition_height + 3 * $top::channel}] $row_height]
    set height [expr {$core_height + 2 * $margin_y}]
    set width [snap_up [expr {$top::aspect * $height}] $site_width]
    set core_width [expr {$width - 2 * $margin_x}]
    set top_core [expr {($core_width - $partition_width) * $core_height}]
    dict create height $height width $width core_height $core_height core_width $core_width \
        partition_height $partition_height partition_width $partition_width \
        partition_core_height $partition_core_height partition_core_width $partition_core_width \
        partition_core_y $partition_core_y top_core $top_core
}

proc top_utilization {shape} {
    global top_area
    set core [dict get $shape top_core]
    expr {$core > 0 ? $top_area / $core : 1e9}
}

# The most partition rows whose smallest die still leaves the top dense enough, then the die height
# that brings the top to its utilization.
set rows 1
while {[top_utilization [outline 0 [expr {$rows + 1}]]] >= $top::utilization} {
    incr rows
}
set low [dict get [outline 0 $rows] height]
set high [expr {$low * 4}]
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[top_utilization [outline $middle $rows]] < $top::utilization} {
        set high $middle
    } else {
        set low $middle
    }
}
set shape [outline $low $rows]
dict with shape {}

# PLACES
set core_x $margin_x
set core_y $margin_y
set partition_x [snap_down [expr {$core_x + $core_width - $top::east_band - $partition_width}] $site_width]
set partition_ys {}
for {set k 0} {$k < 4} {incr k} {
    set y [expr {$core_y + $core_height - ($k + 1) * $partition_height - $k * $top::channel}]
    lappend partition_ys [snap_down $y $track_y]
}
set strip_width [expr {$partition_x - $core_x}]
set partition_utilization [expr {$partition_area / ($partition_core_width * $partition_core_height)}]
set top_utilization [expr {$top_area / $top_core}]

# RESULT
set lines [list \
    [format "partition cells and SRAMs   %10.0f um2" $partition_area] \
    [format "top cells and SRAMs         %10.0f um2" $top_area] \
    [format "partition core              %10.2f x %.2f um, %.1f%%" $partition_core_width $partition_core_height [expr {100 * $partition_utilization}]] \
    [format "partition                   %10.2f x %.2f um" $partition_width $partition_height] \
    [format "die                         %10.2f x %.2f um (%.3f)" $width $height [expr {$width / $height}]] \
    [format "core                        %10.2f x %.2f um" $core_width $core_height] \
    [format "west strip                  %10.2f um" $strip_width] \
    [format "top core beside partitions  %10.0f um2, %.1f%%" $top_core [expr {100 * $top_utilization}]]]
puts [join $lines \n]

set file [open $build/outline.tcl w]
foreach name {width height core_x core_y core_width core_height partition_width partition_height partition_core_width
              partition_core_height partition_core_y partition_x partition_ys strip_width partition_utilization top_utilization} {
    puts $file [list set outline_$name [lmap value [set $name] { format %.4f $value }]]
}
close $file
set file [open $build/outline.txt w]
puts $file [join $lines \n]
close $file
