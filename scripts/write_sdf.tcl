source flow/common.tcl
set corner $::env(CORNER)
set out $::env(SDF_OUT)

# INPUTS
# A missing file stops the run, so that no SDF is written without the routed wires.
set needed [list $build/final.v $build/final_$corner.spef]
if {$level ne $partition} {
    lappend needed $partition_views/${partition}_$corner.lib
}
foreach file $needed {
    if {![file readable $file]} {
        error "write_sdf: $file is missing"
    }
}

# DESIGN
# One corner a session, so that every delay in the file is that corner's.
read_libraries $corner
read_verilog $build/final.v
link_design $level
read_spef $build/final_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
lassign [unannotated_drivers $annotation] wired open partial
if {[llength $wired] || $partial} {
    puts $annotation
    error "write_sdf: [expr {[llength $wired] + $partial}] drivers have no extracted parasitics: [lrange $wired 0 9]"
}

# PARTITION INPUTS
# Input bits that the partition's netlist never reads (the reserved event bits) have no load inside,
# so no delay can be annotated at them.
set unread {}
if {$level ne $partition} {
    set file [open $partition_views/final.v]
    set netlist [read $file]
    close $file
    set read {}
    foreach token [regexp -all -inline {\w+\[\d+\]|\(\s*\w+\s*\)} $netlist] {
        dict set read [string trim $token "() \t\n"] 1
    }
    foreach {- msb lsb name} [regexp -all -inline -line {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $netlist] {
        set bits [list $name]
        if {$msb ne ""} {
            set bits {}
            for {set index $lsb} {$index <= $msb} {incr index} {
                lappend bits "$name\[$index\]"
            }
        }
        foreach bit $bits {
            if {![dict exists $read $bit]} {
                dict set unread $bit 1
            }
        }
    }
}

# SDF
# The partition's instances at the top are cells of its timing view, whose arcs stand for the inside
# that the partition's own SDF carries. Their CELL entries are removed. The simulator cannot place a
# wire's delay on a pin of a module, so the top's wires into a partition become PORT delays at its
# input pins, ahead of the partition's own wires from them.
set raw $out.raw
write_sdf -divider . -digits 4 -no_timestamp $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw

set cells 0
set removed 0
set ports 0
set dropped 0
set bist_paths 0
set cell {}
set lines {}
foreach line [split [string trimright $text] \n] {
    if {$line eq " (CELL"} {
        set cell [list $line]
        continue
    }
    if {[llength $cell] == 0} {
        lappend lines $line
        continue
    }
    if {[regexp {^(\s*)\(INTERCONNECT \S+ (u_link\d+)\.(\S+) (.*)\)$} $line -> indent instance pin delays]} {
        if {[dict exists $unread $pin]} {
            incr dropped
            continue
        }
        set line "${indent}(PORT $instance.$pin $delays)"
        incr ports
    }
    # The Liberty gives the macro's read access once, from A_CLK. The BIST port reads the same array
    # through the same sense path, so its clock gets the same delay.
    if {[regexp {^(\s*)\(IOPATH A_CLK (A_DOUT\S*) (.*)\)$} $line -> indent pin delays]} {
        lappend cell $line "${indent}(IOPATH A_BIST_CLK $pin $delays)"
        incr bist_paths
        continue
    }
    lappend cell $line
    if {$line ne " )"} continue
    if {$level ne $partition && [lindex $cell 1] eq "  (CELLTYPE \"$partition\")"} {
        incr removed
    } else {
        incr cells
        lappend lines {*}$cell
    }
    set cell {}
}
if {$cells < 2 || [lindex $lines end] ne ")"} {
    error "write_sdf: the timer's SDF has $cells CELL entries and no closing line"
}
set file [open $out w]
puts $file [join $lines \n]
close $file

# The simulator's clock reaches the registers later than the pin, and the bench drives and samples
# the ports around that mean arrival, as the port budgets count from it.
set latency [mean_clock_arrival clk]
set summary [format "sdf %s %s cells %d removed %d port_delays %d unread_inputs %d bist_read_paths %d clock_latency_ns %.4f" \
    $level $corner $cells $removed $ports $dropped $bist_paths $latency]
puts $summary
set file [open [file rootname $out].txt w]
puts $file $summary
close $file
if {$level ne $partition && $removed != 4} {
    error "write_sdf: expected 4 partition cells in the top's SDF, found $removed"
}
