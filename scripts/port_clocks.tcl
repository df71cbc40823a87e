source flow/common.tcl
set step $::env(PORT_STEP)
set out $::env(FLAT)
set partition_build $build/../$partition
set instances {u_link0 u_link1 u_link2 u_link3}
set bound [expr {[info exists ::env(PORT_SKEW_BOUND)] ? $::env(PORT_SKEW_BOUND) : 0.300}]

# Registers whose data comes from an input port or goes to an output port of the linked design.
proc port_registers {} {
    set registers {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[regexp {^(clk|rst_n|scan_en|test_mode)$} $name]} continue
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                set instance [get_property $pin instance]
                if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock"]]} {
                    lappend registers [get_full_name $instance]
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only] {
                if {[get_property $pin is_register_clock]} {
                    lappend registers [get_full_name [get_property $pin instance]]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# PARTITION
# The flat design hides the partition's port registers behind its boundary, so they are listed from
# the partition's own netlist first.
if {$step eq "partition"} {
    lassign [dict get $corner_files slow] cells srams
    read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
    foreach master $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
    read_verilog $partition_build/final.v
    link_design $partition
    set ::clock_tree_built 1
    read_sdc constraints/${partition}_func.sdc
    set registers [port_registers]
    if {![llength $registers]} {
        error "port clocks: no port registers found in $partition"
    }
    set file [open $out/partition_port_registers.txt w]
    puts $file [join $registers \n]
    close $file
    puts "port clocks: $partition has [llength $registers] port registers"
    exit 0
}

# FLAT DESIGN
# One corner a session, so that every arrival is that corner's.
set corner $::env(PORT_CORNER)
set list_file $out/partition_port_registers.txt
if {![file readable $list_file]} {
    error "port clocks: $list_file is missing"
}
set partition_registers [split [string trim [read [open $list_file]]] \n]

lassign [dict get $corner_files $corner] cells srams
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$srams.lib
}
read_verilog $partition_build/final.v
read_verilog $build/final.v
link_design $level
read_spef $build/final_$corner.spef
foreach instance $instances {
    read_spef -path $instance $partition_build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# TOP PORT REGISTERS
# The top's own port registers, and its spine registers on both sides of every partition pin.
set top_registers [port_registers]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [regexp {/(clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            set found [get_fanin -to $net -startpoints_only]
        } else {
            set found [get_fanout -from $net -endpoints_only]
        }
        foreach other $found {
            set cell [get_property $other instance]
            if {$cell eq "" || [string match u_link* [get_full_name $cell]]} continue
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
                lappend top_registers [get_full_name $cell]
            }
        }
    }
}
set top_registers [lsort -unique $top_registers]

# ARRIVALS
proc clock_pin {instance} {
    set pin [get_pins -quiet -of_objects [get_cells $instance] -filter "is_register_clock"]
    if {[llength $pin] != 1} {
        error "port clocks: $instance has no single clock pin"
    }
    return $pin
}

set lines {}
set groups [dict create top {} partition {}]
foreach register $top_registers {
    dict lappend groups top [get_property [clock_pin $register] arrival_max_rise]
}
foreach instance $instances {
    foreach register $partition_registers {
        dict lappend groups partition [get_property [clock_pin $instance/$register] arrival_max_rise]
    }
}
set all [concat [dict get $groups top] [dict get $groups partition]]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
foreach group {top partition} {
    set values [dict get $groups $group]
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "port clocks %-4s %-9s %5d registers  mean %6.3f  min %6.3f  max %6.3f ns" \
        $corner $group [llength $values] $group_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set worst [expr {max([tcl::mathfunc::max {*}$all] - $mean, $mean - [tcl::mathfunc::min {*}$all])}]
lappend lines [format "port clocks %-4s both      skew %6.3f ns, furthest %6.3f ns from the joint mean %6.3f ns" \
    $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $worst $mean]
puts [join $lines \n]
set file [open $out/port_clocks_$corner.txt w]
puts $file [join $lines \n]
close $file

if {$worst > $bound} {
    error [format "port clocks: a port register lies %.3f ns from the joint mean, more than %.3f ns" $worst $bound]
}
