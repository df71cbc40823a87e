source flow/common.tcl
load_design 5_scan

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ANSWER CHAINS
# Repair would fold each bit of the configuration answer chains back into one gate that every answer
# runs to, which undoes the shared buses along the strip, so the chain's links are held.
if {[llength $answer_chain_nets]} {
    set answer_links [get_nets -quiet $answer_chain_nets]
    if {![llength $answer_links]} {
        error "no answer chain nets found in $level"
    }
    set_dont_touch $answer_links
    puts "answer chain links held: [llength $answer_links]"
}

# ELECTRICAL REPAIR
# This also builds the buffer trees of scan_en and test_mode, which the flow's constraints leave free.
estimate_parasitics -placement
buffer_ports

# The later repairs remove buffers where that gains slack, a port's own too, which the sign-off's
# electrical check refuses (the partition's time_next[7] in run r33). The nets at the ports are held.
# The supply nets stay free, so that the cells added later are still tied to them.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    [$bterm getNet] setDoNotTouch 1
    incr held
}
puts "port nets held: $held"
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_dangling_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
