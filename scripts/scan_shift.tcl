set top_netlist [lindex $argv 0]
set partition_netlist [lindex $argv 1]
set args_file [lindex $argv 2]
set order_file [lindex $argv 3]

# NETLIST READER
# Reads a flat netlist as written by the layout tool: one module, cells and partitions by name.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set module {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            dict set module name $name
        } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb port]} {
            dict set module ports $port [list $direction $msb $lsb]
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst pins]} {
            if {$master in {wire module endmodule assign}} continue
            set inst [net_name $inst]
            set connections {}
            foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
                set expression [string trim $expression]
                if {[string index $expression 0] eq "\{"} {
                    set bits [lmap bit [split [string trim $expression "{}"] ","] { net_name $bit }]
                } else {
                    set bits [list [net_name $expression]]
                }
                dict set connections $pin $bits
            }
            dict set module insts $inst [list $master $connections]
        }
    }
    return $module
}

proc is_output {master pin} {
    global modules
    if {[dict exists $modules $master]} {
        return [expr {[lindex [dict get $modules $master ports $pin] 0] eq "output"}]
    }
    expr {$pin in {Q Q_N X Y L_LO L_HI GCLK A_DOUT}}
}

# Bus pins are connected most significant bit first.
proc pin_bits {module master pin bits} {
    global modules
    if {[dict exists $modules $master]} {
        lassign [dict get $modules $master ports $pin] direction msb lsb
    } elseif {[llength $bits] > 1} {
        lassign [list {} [expr {[llength $bits] - 1}] 0] direction msb lsb
    } else {
        set msb {}
    }
    if {$msb eq ""} {
        return [list $pin [lindex $bits 0]]
    }
    set result {}
    set index $msb
    foreach bit $bits {
        lappend result "$pin\[$index\]" $bit
        incr index [expr {$msb > $lsb ? -1 : 1}]
    }
    return $result
}

proc index_sinks {module} {
    set sinks {}
    set drivers {}
    dict for {inst entry} [dict get $module insts] {
        lassign $entry master connections
        dict for {pin bits} $connections {
            foreach {bit net} [pin_bits $module $master $pin $bits] {
                if {[is_output $master $pin]} {
                    dict set drivers $inst,$bit $net
                } else {
                    dict lappend sinks $net [list $inst $bit $master]
                }
            }
        }
    }
    return [list $sinks $drivers]
}

# CHAIN TRACE
# From a net, the chain goes through buffers and inverters to exactly one next scan input: a flop's
# SCD, a partition's scan_in, or the level's scan_out port.
proc next_stops {module sinks drivers net} {
    set stops {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net] && [dict exists $module ports [lindex [split $net {[}] 0]]} {
            lappend stops [list port $net $inverted]
        }
        if {![dict exists $sinks $net]} continue
        foreach sink [dict get $sinks $net] {
            lassign $sink inst pin master
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [list [dict get $drivers $inst,X] $inverted]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend nets [list [dict get $drivers $inst,Y] [expr {!$inverted}]]
            } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend stops [list flop $inst $inverted]
            } elseif {[regexp {^scan_in\[\d+\]$} $pin]} {
                lappend stops [list partition $inst,$pin $inverted]
            }
        }
    }
    return $stops
}

proc trace {module index start} {
    lassign $index sinks drivers
    set length 0
    set inverted 0
    set net $start
    set through {}
    set flops {}
    while 1 {
        set stops [next_stops $module $sinks $drivers $net]
        if {[llength $stops] != 1} {
            return [list error "breaks after $length flops with [llength $stops] next scan inputs" $length]
        }
        lassign [lindex $stops 0] kind name flip
        set inverted [expr {$inverted ^ $flip}]
        switch $kind {
            port {
                return [list ok $name $length $inverted $through $flops]
            }
            flop {
                global on_chain
                dict set on_chain [dict get $module name]/$name 1
                incr length
                lappend flops $name
                set net [dict get $drivers $name,Q]
            }
            partition {
                lassign [split $name ,] inst pin
                global partition_chains
                lassign [dict get $partition_chains $pin] status out inner flip - inner_flops
                if {$status ne "ok"} {
                    return [list error "breaks inside $inst at $pin" $length]
                }
                incr length $inner
                foreach flop $inner_flops {
                    lappend flops $inst/$flop
                }
                set inverted [expr {$inverted ^ $flip}]
                lappend through $inst
                set net [dict get $drivers $inst,$out]
            }
        }
    }
}

proc balanced {lengths} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set spread 0.0
    foreach length $lengths {
        set spread [expr {max($spread, abs($length - $mean) / $mean)}]
    }
    return $spread
}

# PARTITION CHAINS
set modules {}
set part [read_netlist $partition_netlist]
set part_index [index_sinks $part]
set partition [dict get $part name]
set failed 0
set on_chain {}
set partition_chains {}
set part_lengths {}
foreach chain {0 1} {
    set result [trace $part $part_index "scan_in\[$chain\]"]
    dict set partition_chains "scan_in\[$chain\]" $result
    if {[lindex $result 0] ne "ok"} {
        puts "FAIL $partition scan_in\[$chain\] [lindex $result 1]"
        incr failed
        continue
    }
    lassign $result - out length inverted
    lappend part_lengths $length
    set state ok
    if {$out ne "scan_out\[$chain\]"} {
        set state FAIL
        incr failed
    }
    puts [format "%-4s %-11s scan_in\[%d\] -> %-12s %5d flops%s" $state $partition $chain $out $length [expr {$inverted ? ", inverted" : ""}]]
}
dict set modules $partition [dict create ports [dict get $part ports]]

# TOP CHAINS
set top [read_netlist $top_netlist]
set top_index [index_sinks $top]
set top_name [dict get $top name]
set lines {}
set chain_flops {}
set own_lengths {}
set chain_count [expr {[lindex [dict get $top ports scan_in] 1] + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set result [trace $top $top_index "scan_in\[$chain\]"]
    if {[lindex $result 0] ne "ok"} {
        puts "FAIL $top_name scan_in\[$chain\] [lindex $result 1]"
        incr failed
        continue
    }
    lassign $result - out length inverted through flops
    dict set chain_flops $chain $flops
    set expected [expr {$chain < 2 ? {} : [list u_link[expr {($chain - 2) / 2}]]}]
    set state ok
    if {$out ne "scan_out\[$chain\]" || $through ne $expected} {
        set state FAIL
        incr failed
    }
    if {$chain < 2} {
        lappend own_lengths $length
    }
    puts [format "%-4s %-11s scan_in\[%d\] -> %-12s %5d flops%s%s" $state $top_name $chain $out $length \
        [expr {[llength $through] ? " through $through" : ""}] [expr {$inverted ? ", inverted" : ""}]]
    lappend lines "+length$chain=$length" "+invert$chain=$inverted"
}

# COVERAGE
# Every flip-flop of a level is on one of its chains.
foreach {level module} [list $partition $part $top_name $top] {
    set flops 0
    set missing {}
    dict for {inst entry} [dict get $module insts] {
        if {![regexp {^sg13g2_s?df} [lindex $entry 0]]} continue
        incr flops
        if {![dict exists $on_chain $level/$inst]} { lappend missing $inst }
    }
    set state [expr {[llength $missing] ? "FAIL" : "ok"}]
    if {[llength $missing]} { incr failed }
    puts [format "%-4s %-11s %d flip-flops, %d not on a chain %s" $state $level $flops [llength $missing] [lrange $missing 0 4]]
}

# BALANCE
foreach {level lengths} [list $top_name $own_lengths $partition $part_lengths] {
    if {[llength $lengths] != 2} {
        puts "FAIL $level has [llength $lengths] complete chains of its own, not 2"
        incr failed
        continue
    }
    set spread [balanced $lengths]
    set state [expr {$spread <= 0.15 ? "ok" : "FAIL"}]
    if {$state ne "ok"} { incr failed }
    puts [format "%-4s %-11s chains %s within %.1f%% of their mean (at most 15%%)" $state $level $lengths [expr {100 * $spread}]]
}

set channel [open $args_file w]
puts $channel [join $lines \n]
close $channel

# CHAIN ORDER
# With a fourth argument, every flop of the top's chains is written with its chain and its position
# from scan_in, counted from 1.
if {$order_file ne ""} {
    set channel [open $order_file w]
    dict for {chain flops} $chain_flops {
        set position 0
        foreach flop $flops {
            puts $channel "$chain [incr position] $flop"
        }
    }
    close $channel
}
if {$failed} {
    puts "scan chain trace failed"
    exit 1
}
