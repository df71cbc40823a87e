set order_file [lindex $argv 0]
set capture_file [lindex $argv 1]
if {$order_file eq "" || $capture_file eq ""} {
    puts "usage: tclsh capture_unknowns.tcl CHAIN_ORDER CAPTURE"
    exit 1
}

# CHAIN ORDER
# Lines of scan_shift.tcl's fourth file: chain, position from scan_in, flop. A partition's flop is
# written INSTANCE/FLOP.
set chain_flops {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
    lassign $line chain position flop
    dict lappend chain_flops $chain $flop
    if {[llength [dict get $chain_flops $chain]] != $position} {
        puts "FAIL $order_file: chain $chain is out of order at position $position"
        exit 1
    }
}
close $channel

# Synthesis names a flop after its register and bit, as in u_input0.capture_word[3]$_DFF_PP0_.
proc register_of {flop} {
    set path [split $flop /]
    set name [lindex $path end]
    regsub {\$.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return [join [lreplace $path end end $name] .]
}

proc level_of {flop} {
    expr {[string first / $flop] >= 0 ? "barito_link" : "barito_er"}
}

# REGISTER SIZES
set sizes {}
dict for {chain flops} $chain_flops {
    foreach flop $flops {
        dict incr sizes [register_of $flop]
    }
}

# UNKNOWN BITS
# The first bit out after the capture is the flop next to scan_out, so bit j of a chain's line
# belongs to the flop at position length - j.
set unknown {}
set read {}
set failed 0
set channel [open $capture_file]
while {[gets $channel line] >= 0} {
    if {![regexp {^chain (\d+) ([01x]+)$} $line -> chain bits]} {
        puts "FAIL $capture_file: cannot read the line '[string range $line 0 40]'"
        exit 1
    }
    if {![dict exists $chain_flops $chain]} {
        puts "FAIL chain $chain has no traced flops"
        incr failed
        continue
    }
    dict set read $chain 1
    set flops [dict get $chain_flops $chain]
    set length [llength $flops]
    if {[string length $bits] != $length} {
        puts "FAIL chain $chain: [string length $bits] captured bits for $length traced flops"
        incr failed
        continue
    }
    foreach index [lsearch -all [split $bits {}] x] {
        set flop [lindex $flops [expr {$length - 1 - $index}]]
        dict lappend unknown [list [level_of $flop] [register_of $flop]] $flop
    }
}
close $channel
foreach chain [dict keys $chain_flops] {
    if {![dict exists $read $chain]} {
        puts "FAIL chain $chain has no line in $capture_file"
        incr failed
    }
}

# TABLE
puts [format "%-12s %-36s %7s %5s" level register unknown bits]
set counted 0
foreach key [lsort [dict keys $unknown]] {
    lassign $key level register
    set count [llength [dict get $unknown $key]]
    incr counted $count
    puts [format "%-12s %-36s %7d %5d" $level $register $count [dict get $sizes $register]]
}
set expected [regexp -all x [read [set channel [open $capture_file]]]]
close $channel
if {$counted != $expected} {
    puts "FAIL $counted unknown bits placed, $capture_file holds $expected"
    incr failed
}
puts "$counted unknown bits in [dict size $unknown] registers, $expected in $capture_file"
if {$failed} {
    exit 1
}
