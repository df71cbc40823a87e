source flow/common.tcl
set handoff $::env(HANDOFF)
set out $::env(READBACK)
set tool [expr {[llength [info commands read_lef]] ? "layout" : "timer"}]
set all_corners {slow typ fast}
set clock clk
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views [expr {$mode eq "func" ? $level : "${level}_$mode"}]
set label [expr {$mode eq "func" ? $tool : "$tool $mode"}]
set period [dict get {func 8.000 shift 40.0} $mode]

# Inputs that carry no budget in the timing views, which are written in func mode. rst_n is released
# through the synchronizers and bounded by set_max_delay alone, test_mode and scan_en are held by case
# analysis and scan_in only reaches a flop in shift. The reserved event bits 6:2 are not read, and
# neither are AHB address bit 0 (word and halfword accesses only) and HTRANS bit 0 (NONSEQ and SEQ are
# served alike).
set unbudgeted {rst_n test_mode scan_en scan_in* {in?_data\[[2-6]\]} {ahb_haddr\[0\]} {ahb_htrans\[0\]}}

set lines {}
set misses {}
proc note {line} {
    lappend ::lines "$::level $::label $line"
}
proc miss {line} {
    lappend ::misses "$::level $::label $line"
}

# PORTS OF THE ROUTED NETLIST
set netlist $handoff/$level.v
foreach file [list $netlist $handoff/$level.lef {*}[lmap corner $all_corners {string cat $handoff/${views}_$corner.lib}]] {
    if {![file readable $file]} {
        error "read-back: $file is missing"
    }
}
set file [open $netlist]
set text [read $file]
close $file
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    error "read-back: $netlist does not hold exactly one module"
}
set ports [dict create]
set buses [dict create]
foreach {line direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        dict set buses $name [list $direction $msb $lsb]
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
}
unset text
if {![dict size $ports]} {
    error "read-back: no ports found in $netlist"
}
set scalars [lmap name [dict keys $ports] {expr {[regexp {\[\d+\]$} $name] ? [continue] : $name}}]
note "netlist: [llength $scalars] single ports and [dict size $buses] buses, [dict size $ports] bits"

# Both sides must list the same bits with the same direction.
proc compare_pins {view found} {
    set missing {}
    set turned {}
    dict for {name direction} $::ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name ([dict get $found $name])"
        }
    }
    set extra [lmap name [dict keys $found] {expr {[dict exists $::ports $name] ? [continue] : $name}}]
    foreach {what names} [list "missing" $missing "other direction" $turned "not in netlist" $extra] {
        if {[llength $names]} {
            miss "$view: [llength $names] pins $what: [lrange $names 0 9]"
        }
    }
    if {![llength $missing] && ![llength $turned] && ![llength $extra]} {
        note "$view: [dict size $found] pins, directions and bus widths as in the netlist"
    }
}

# ABSTRACT
if {$tool eq "layout" && $mode eq "func"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $handoff/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || $master eq ""} {
        error "read-back: $handoff/$level.lef has no macro $level"
    }
    set found [dict create]
    set supplies [dict create]
    set bare {}
    foreach term [$master getMTerms] {
        set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
        if {[$term getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                dict incr supplies "[$term getName] [[$box getTechLayer] getName]"
            }
            continue
        }
        dict set found [$term getName] [string tolower [$term getIoType]]
        if {![llength $boxes]} {
            lappend bare [$term getName]
        }
    }
    compare_pins "LEF $level" $found
    if {[llength $bare]} {
        miss "LEF $level: [llength $bare] pins without a shape: [lrange $bare 0 9]"
    }
    foreach net {VDD VSS} {
        set shapes [dict filter $supplies key "$net *"]
        if {![dict size $shapes]} {
            miss "LEF $level: no $net pin"
        }
        dict for {key count} $shapes {
            note "LEF $level: $key, $count shapes"
        }
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    note [format "LEF %s: %.2f x %.2f um" $level \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# TIMING VIEWS
define_corners {*}$all_corners
foreach corner $all_corners {
    read_liberty -corner $corner $handoff/${views}_$corner.lib
}
foreach corner $all_corners {
    set cell [get_lib_cells -quiet ${views}_$corner/$level]
    if {$cell eq ""} {
        miss "Liberty $corner: no cell $level in library ${views}_$corner"
        continue
    }
    # The timer also lists each bus as a pin of its own, beside its bits.
    set found [dict create]
    foreach pin [get_lib_pins -quiet ${views}_$corner/$level/*] {
        set name [get_name $pin]
        if {[dict exists $buses $name]} continue
        dict set found $name [get_property $pin direction]
    }
    compare_pins "Liberty $corner" $found
}

# ONE-INSTANCE DESIGN
# The block alone under a shell with the same ports, linked from the abstract and the timing views.
set shell ${level}_shell
set file [open $out/$shell.v w]
set names [concat [dict keys $buses] $scalars]
puts $file "module $shell ([join $names {, }]);"
dict for {name spec} $buses {
    lassign $spec direction msb lsb
    puts $file "  $direction \[$msb:$lsb\] $name;"
}
foreach name $scalars {
    puts $file "  [dict get $ports $name] $name;"
}
puts $file "  $level u_$level ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $out/$shell.v
link_design $shell
set instance u_$level

create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [all_clocks]
# In shift the views must time the chains' ends. Other pins may keep arcs of the functional logic that
# the scan enable does not hold.
if {$mode eq "shift"} {
    set inputs [get_ports scan_in*]
    set outputs [get_ports scan_out*]
} else {
    set inputs [lmap port [all_inputs] {
        set name [get_full_name $port]
        expr {$name eq $clock || [matches_any $name $unbudgeted] ? [continue] : $port}
    }]
    set outputs [all_outputs]
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_load 0.020 $outputs

# Every budgeted input must have a setup and a hold check to the clock, and every output an arc from
# the clock, at each corner.
set clock_to_output [dict create]
foreach corner $all_corners {
    set no_setup {}
    set no_hold {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach {kind list} {max no_setup min no_hold} {
            set ends [find_timing_paths -from $port -to [get_pins $instance/$name] -path_delay $kind -corner $corner]
            if {![llength $ends] || [get_full_name [get_property [lindex $ends 0] endpoint_clock]] ne $clock} {
                lappend $list $name
            }
        }
    }
    set no_arc {}
    foreach port $outputs {
        set name [get_full_name $port]
        set ends [find_timing_paths -to $port -path_delay max -corner $corner]
        # A path through a timing model starts at the model's output pin, launched by the clock.
        if {![llength $ends]} {
            lappend no_arc $name
            continue
        }
        set end [lindex $ends 0]
        if {[get_full_name [get_property $end startpoint]] ne "$instance/$name"
            || [get_full_name [get_property $end startpoint_clock]] ne $clock} {
            lappend no_arc $name
            continue
        }
        dict set clock_to_output $name $corner [get_property [lindex [get_property $end points] end] arrival]
    }
    foreach {what names} [list "inputs without setup check to $clock" $no_setup \
                              "inputs without hold check to $clock" $no_hold \
                              "outputs without arc from $clock" $no_arc] {
        if {[llength $names]} {
            miss "Liberty $corner: [llength $names] $what: [lrange $names 0 9]"
        }
    }
    if {![llength $no_setup] && ![llength $no_hold] && ![llength $no_arc]} {
        note "Liberty $corner: [llength $inputs] inputs with setup and hold to $clock, [llength $outputs] outputs with clock to output"
    }
}
set free {}
set patterns {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach pattern $unbudgeted {
        if {$name ne $clock && [string match $pattern $name]} {
            lappend free $name
            lappend patterns $pattern
        }
    }
}
if {$mode eq "func"} {
    note "Liberty: [llength $free] inputs without budget, as listed: [lsort -unique $patterns]"
}

# CORNER ORDER
# A view written with several corners loaded takes the slow clock to output, so the fast view must be
# faster than the typical one, and that faster than the slow one, on every output.
set disordered {}
set ranges [dict create]
dict for {name delays} $clock_to_output {
    if {[dict size $delays] != [llength $all_corners]} continue
    lassign [lmap corner $all_corners {dict get $delays $corner}] slow typ fast
    if {!($fast < $typ && $typ < $slow)} {
        lappend disordered [format "%s (%.3f %.3f %.3f)" $name $slow $typ $fast]
    }
    dict for {corner delay} $delays {
        dict lappend ranges $corner $delay
    }
}
if {[llength $disordered]} {
    miss "Liberty: [llength $disordered] outputs not faster at fast than typ than slow: [lrange $disordered 0 4]"
}
dict for {corner delays} $ranges {
    note [format "Liberty %s: clock to output %.3f to %.3f ns at 20 fF, clock tree included" \
        $corner [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# CLOCK INSERTION
# The earliest and latest clock arrival inside the block, for an ideal clock at its pin. The timer
# gives the first corner's figures at every corner, so the layout tool reports them.
if {$tool eq "layout" && $mode eq "func"} {
    foreach corner $all_corners {
        with_output_to_variable report { report_clock_latency -include_internal_latency -corner $corner -digits 3 }
        if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $report line earliest latest]} {
            error "read-back: no clock latency found in:\n$report"
        }
        note [format "Liberty %s: clock insertion %.3f to %.3f ns (rise)" $corner $earliest $latest]
    }
}

# RESULT
set file [open $out/views_${level}_$tool[expr {$mode eq "func" ? "" : "_$mode"}].txt w]
foreach line [concat $lines [lmap line $misses {string cat $line " MISS"}]] {
    puts $line
    puts $file $line
}
close $file
if {[llength $misses]} {
    error "read-back: [llength $misses] misses in the views of $level"
}
