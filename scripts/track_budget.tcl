source flow/common.tcl
set stage [expr {[info exists ::env(BUDGET_STAGE)] ? $::env(BUDGET_STAGE) : "7_cts"}]
if {![file exists $build/$stage.odb]} {
    error "track budget: no database $build/$stage.odb"
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROWS AND STRIP
set srams [insts_of $routing_sram]
set partitions [insts_of $partition]
if {[llength $srams] != 4 || [llength $partitions] != 4} {
    error "track budget: found [llength $srams] routing SRAMs and [llength $partitions] partitions, not 4 and 4"
}
foreach inst [concat $srams $partitions] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} {
        error "track budget: [$inst getName] is not placed"
    }
}
set die [$block getDieArea]
set column_west [tcl::mathfunc::min {*}[lmap p $partitions { [$p getBBox] xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap p $partitions { [$p getBBox] xMax }]]

# Link k and input port k share the band of u_link<k>.
proc band_of {y} {
    global partitions
    set best 0
    set distance {}
    foreach p $partitions index {0 1 2 3} {
        set box [$p getBBox]
        set gap [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance eq "" || $gap < $distance} {
            set distance $gap
            set best $index
        }
    }
    return $best
}

# TRACKS
# A vertical track counts where no macro and no stack of the grid stands on it. The grid's stacks on
# Metal2 and Metal4 come from its vias, whose shapes are read from the via definitions.
set adjustments [dict create {*}$layer_adjustments]
set vertical_layers {Metal2 Metal4}
foreach layer $vertical_layers {
    if {![dict exists $adjustments $layer]} {
        error "track budget: no layer adjustment for $layer"
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL" || ![llength [$grid getGridX]]} {
        error "track budget: no $layer tracks"
    }
    set tracks($layer) [$grid getGridX]
    set stacks($layer) {}
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        error "track budget: no grid on $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $vertical_layers} continue
                lappend stacks([$layer getName]) [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
            }
        }
    }
}

# A track is lost to the grid in a row if a stack of the grid stands on it anywhere in the row, since
# a wire that runs the length of the row would meet it.
proc free_tracks {layer west east bottom top} {
    global tracks stacks tech
    set spacing [[$tech findLayer $layer] getSpacing]
    set half [expr {[[$tech findLayer $layer] getWidth] / 2 + $spacing}]
    set lost {}
    foreach stack $stacks($layer) {
        lassign $stack x0 x1 y0 y1
        if {$y1 < $bottom || $y0 > $top || $x1 < $west || $x0 > $east} continue
        lappend lost [list [expr {$x0 - $half}] [expr {$x1 + $half}]]
    }
    set lost [lsort -integer -index 0 $lost]
    set free 0
    set blocked 0
    foreach x $tracks($layer) {
        if {$x < $west || $x > $east} continue
        set hit 0
        foreach span $lost {
            if {[lindex $span 0] > $x} break
            if {$x <= [lindex $span 1]} { set hit 1; break }
        }
        if {$hit} { incr blocked } else { incr free }
    }
    list $free $blocked
}

# NETS
# A net is followed through buffers and inverters to its driver and its sinks, so that a buffered
# stream counts as one stream. Its kind follows the driver, and a net that feeds scan pins alone
# belongs to scan.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[$inst getMaster] getName]
}

proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return "[expr {[[$inst getMaster] isBlock] ? "pin" : "cell"}] [$inst getName] [[$driver getMTerm] getName]"
        }
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return "cell [$inst getName]" }
        set net $input
    }
}

proc sinks_of {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [$bterm getName]" }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { lappend nets [$other getNet] }
                }
            } else {
                lappend found "[expr {[[$inst getMaster] isBlock] ? "pin" : "cell"}] [$inst getName] [[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Synthesis keeps the names of registers and ports only, so a net that an unnamed gate drives takes
# the names found behind that gate, up to four gates back.
proc named_sources {net} {
    set source [source_of $net]
    set found {}
    set front [list $source]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach item $front {
            if {![regexp {^cell (_\d+_|remap\d+|net\d+|split\d+|rebuffer\d+)\M} $item -> name] || ![regexp {^cell (\S+)} $item -> name]} {
                lappend found $item
                continue
            }
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [source_of [$iterm getNet]] }
            }
        }
        if {[llength $found]} break
        set front $next
    }
    return $found
}

proc kind_of {net} {
    set sinks [sinks_of $net]
    if {[llength $sinks] && ![llength [lsearch -all -inline -not -regexp $sinks { (SCD|SCE)$|scan_}]]} {
        return "scan and test"
    }
    set names [concat [named_sources $net] $sinks]
    set text [join $names \n]
    if {[regexp -line {^pin u_link(\d) in(\d)_} $text -> link port]} { return "stream $port to $link" }
    set launches [lsort -unique [regexp -all -inline -line {^cell u_launch\d_\d} $text]]
    if {[llength $launches] == 1} {
        regexp {(\d)_(\d)} $launches -> port link
        return "stream $port to $link"
    }
    if {[llength $launches] > 1 && [regexp -line {^cell u_input(\d)\.} $text -> port]} { return "launch bus $port" }
    if {[regexp -line {^(port (clk|rst_n)|cell u_reset)} $text] || [string match clknet* [$net getName]]} { return "clock and reset" }
    if {[regexp -line {^(cell u_time_base\.|port time_)} $text]} { return "time" }
    if {[regexp -line {^(cell u_bist\.|port bist_|pin \S+ \S*BIST)} $text]} { return "BIST" }
    if {[regexp -line {^(cell u_ahb\.|port ahb_|pin u_link\d (cfg_|table_))} $text]} { return "configuration" }
    if {[regexp -line {^(cell u_input(\d)\.|port in(\d)_)} $text -> - a b]} { return "input unit $a$b" }
    if {[regexp -line {^port (scan_|test_mode)} $text]} { return "scan and test" }
    if {[llength $launches]} { return "spine, shared" }
    return "other"
}

# A net crosses a cut across the strip when its pins lie on both sides of it and at least one of them
# lies west of the partitions.
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
            error "track budget: [[$iterm getInst] getName] is not placed"
        }
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "track budget: port [$bterm getName] is not placed"
        }
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    if {$x0 >= $column_west} continue
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]]
    lappend pins [list $net $y0 $y1]
}
if {![llength $pins]} {
    error "track budget: no signal net reaches the strip"
}

# BUDGET
# Each row is cut every 7.2 um, and its worst cut is reported. The demand of a cut counts every net that
# crosses it. The supply counts the tracks west of the partitions, on each side of the row's SRAM, less
# the grid's stacks and the global router's adjustment of the layer.
set step [dbu 7.2]
set lines {}
set table {}
set crossings {}
set failed 0
foreach sram $srams {
    set box [$sram getBBox]
    set row [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    set worst {}
    for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
        set crossing {}
        foreach entry $pins {
            lassign $entry net y0 y1
            if {$y0 < $y && $y1 > $y} { lappend crossing $net }
        }
        if {$worst eq "" || [llength $crossing] > [llength [lindex $worst 1]]} {
            set worst [list $y $crossing]
        }
    }
    lassign $worst y crossing
    set kinds {}
    foreach net $crossing {
        set kind [kind_of $net]
        dict incr kinds $kind
        set drivers [lmap item [named_sources $net] { regsub {^(cell|pin|port) } $item {} }]
        set sinks [lsort -unique [lmap item [sinks_of $net] { regsub {^(cell|pin|port) } $item {} }]]
        lappend crossings [join [list $row $kind [$net getName] [join $drivers ", "] [llength $sinks] [join $sinks ", "]] \t]
    }

    set supply 0.0
    set detail {}
    foreach {side west east} [list west [$die xMin] [$box xMin] east [$box xMax] $column_west] {
        foreach layer $vertical_layers {
            lassign [free_tracks $layer $west $east [$box yMin] [$box yMax]] free blocked
            set usable [expr {$free * (1.0 - [dict get $adjustments $layer])}]
            set supply [expr {$supply + $usable}]
            lappend detail [format "%s %s %d tracks, %d under the grid, %.0f after adjustment" $side $layer $free $blocked $usable]
        }
    }
    set demand [llength $crossing]
    set margin [expr {$supply - $demand}]
    lappend lines [format "row %d %s %s: cut at y %.1f um, %d nets cross, %.0f tracks, margin %+.0f" \
        $row [$sram getName] [$sram getOrient] [microns $y] $demand $supply $margin]
    foreach text $detail { lappend lines "    $text" }
    foreach kind [lsort -dictionary [dict keys $kinds]] {
        lappend lines [format "    %-20s %4d" $kind [dict get $kinds $kind]]
    }
    lappend table [format "%d,%s,%.1f,%d,%.0f,%.0f" $row [$sram getName] [microns $y] $demand $supply $margin]
}

file mkdir $build/reports
set file [open $build/reports/track_budget.txt w]
puts $file "track budget of $level at $stage"
puts $file [join $lines \n]
close $file
set file [open $build/reports/track_budget.csv w]
puts $file "row,sram,cut_um,nets,tracks,margin"
puts $file [join $table \n]
close $file
set file [open $build/reports/track_budget_nets.tsv w]
puts $file "row\tkind\tnet\tdrivers\tsinks\tsink_names"
puts $file [join $crossings \n]
close $file
puts [join $lines \n]
