source flow/common.tcl
source $build/../outline.tcl

read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design $level
set block [ord::get_db_block]

# Buffers that synthesis chose before the cells had places only lengthen wires.
remove_buffers

# OUTLINE
set core_x $margin_x
set core_y $outline_partition_core_y
set core_top [expr {$core_y + $outline_partition_core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $outline_partition_width $outline_partition_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $outline_partition_core_width}] $core_top]
make_kit_tracks

# TRANSLATION SRAMS
# Side by side against the north edge of the core, pins down into the capture registers and the queue.
set x [expr {$core_x + $sram_west_offset}]
foreach sram [insts_of $translation_sram] {
    set master [$sram getMaster]
    set y [expr {$core_top - [microns [$master getHeight]]}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $sram_orientation -exact
    $sram setPlacementStatus FIRM
    set x [expr {$x + [microns [$master getWidth]] + $sram_gap}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
# Cut rows bind only the legalizer, so placement blockages over the halos also steer global placement.
foreach sram [insts_of $translation_sram] {
    set box [$sram getBBox]
    set halo [dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
# The outbound link leaves on the east edge in bit order, and everything else enters from the spine
# on the west edge.
set east {}
set west {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[matches_any [$bterm getName] $east_pins]} {
        lappend east [$bterm getName]
    } else {
        lappend west [$bterm getName]
    }
}
set_io_pin_constraint -pin_names [lsort -dictionary $east] -region right:* -group -order
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
