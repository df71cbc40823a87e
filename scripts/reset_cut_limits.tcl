set top_netlist [lindex $argv 0]
set top_sdf [lindex $argv 1]
set partition_sdf [lindex $argv 2]
set triplet [lindex $argv 3]
set out [lindex $argv 4]

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# SDF CELLS
# Returns the CELL entries of an SDF as a list of {celltype instance lines}.
proc sdf_cells {file} {
    set cells {}
    set celltype {}
    set instance {}
    set lines {}
    foreach line [split [read_file $file] \n] {
        if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> celltype]} {
            set lines {}
        } elseif {[regexp {^\s*\(INSTANCE (.*)\)$} $line -> instance]} {
            set instance [string map {\\ {}} $instance]
        } elseif {[regexp {^ \)$} $line] && $celltype ne ""} {
            lappend cells [list $celltype $instance $lines]
            set celltype {}
        } else {
            lappend lines $line
        }
    }
    return $cells
}

# One value of a (min::max) triplet, as the run takes it.
proc limit_value {text triplet} {
    if {![regexp {\((-?[0-9.]+)::(-?[0-9.]+)\)\)\s*$} $text -> low high]} {
        error "reset_cut_limits: no limit in: $text"
    }
    return [expr {$triplet eq "min" ? $low : $high}]
}

# SRAM PIN LIMITS
# Every setup and hold of a functional pin, bit and edge of each macro, at the run's triplet. The
# partition's macros are named within the partition, whose SDF serves all four instances.
set text {}
foreach {width sdf} [list 16 $top_sdf 32 $partition_sdf] {
    set macros 0
    foreach cell [sdf_cells $sdf] {
        lassign $cell celltype instance lines
        if {![string match RM_IHPSG13_1P_512x${width}_* $celltype]} continue
        incr macros
        set count 0
        foreach line $lines {
            if {![regexp {^\s*\((SETUP|HOLD) (?:\(COND \S+ )?\((pos|neg)edge (A_[A-Z]+)(?:\[(\d+)\])?\)} $line -> kind edge pin bit]} continue
            if {$pin ni {A_MEN A_WEN A_REN A_ADDR A_DIN A_BM}} continue
            if {$bit eq ""} {
                set bit 0
            }
            append text "$instance $pin $bit [expr {$edge eq "pos" ? "rise" : "fall"}] [string tolower $kind] [limit_value $line $triplet]\n"
            incr count
        }
        if {$count != 4 * (3 + 9 + 2 * $width)} {
            error "reset_cut_limits: $instance in $sdf has $count functional pin limits, not [expr {4 * (3 + 9 + 2 * $width)}]"
        }
    }
    if {$macros != ($width == 16 ? 4 : 2)} {
        error "reset_cut_limits: $sdf has $macros macros of width $width"
    }
    puts "width $width: $macros macros"
}
write_file $out/sram_windows.txt $text

# FIRST SYNCHRONIZER STAGE
# The window is that of a falling D at the run's triplet. The margin is the largest distance from it
# to any other D limit of the flop (rising D, the other triplet value), so that the window also holds
# when the simulator applies another of its checks, plus one picosecond, the run's resolution.
set flops [regexp -all -inline {\\u_reset_sync\.first_stage\S*} [read_file $top_netlist]]
set flops [lsort -unique [lsearch -all -inline -not -regexp $flops {^\\u_reset_sync\.first_stage$}]]
if {[llength $flops] != 1} {
    error "reset_cut_limits: [llength $flops] instances of u_reset_sync.first_stage in $top_netlist: $flops"
}
set flop [lindex $flops 0]
set name [string range $flop 1 end]
set setup {}
set hold {}
set others {}
foreach cell [sdf_cells $top_sdf] {
    lassign $cell celltype instance lines
    if {$instance ne $name} continue
    foreach line $lines {
        if {![regexp {^\s*\((SETUP|HOLD) \((pos|neg)edge D\)} $line -> kind edge]} continue
        regexp {\((-?[0-9.]+)::(-?[0-9.]+)\)\)\s*$} $line -> low high
        if {$edge eq "neg"} {
            set [string tolower $kind] [limit_value $line $triplet]
        }
        lappend others [list [string tolower $kind] $low] [list [string tolower $kind] $high]
    }
}
if {$setup eq "" || $hold eq ""} {
    error "reset_cut_limits: no setup and hold of a falling D for $name in $top_sdf"
}
set spread 0.0
foreach other $others {
    lassign $other kind value
    set spread [expr {max($spread, abs($value - [set $kind]))}]
}
set margin [format %.4f [expr {$spread + 0.001}]]
set summary "instance $name setup $setup hold $hold margin $margin"
write_file $out/sync_window.txt "$summary\n"
puts $summary

# PROBES
# The bench watches the flop at its own pins.
set probes {}
foreach {wire pin} {sync_d D sync_clk CLK sync_q Q} {
    append probes "  wire $wire = dut.$flop .$pin;\n"
}
write_file $out/reset_cut_probes.svh $probes
