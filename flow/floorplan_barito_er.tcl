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
set core_x $outline_core_x
set core_y $outline_core_y
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $outline_width $outline_height] \
    -core_area [list $core_x $core_y [expr {$outline_width - $core_x}] [expr {$outline_height - $core_y}]]
make_kit_tracks

# ROUTING SRAMS
# Each SRAM sits against the west edge in the band of its own input port (u_link0's band at the north),
# pins east into the port register, capture and launch registers beside it.
set bands {}
foreach y $outline_partition_ys {
    lappend bands [list $y [expr {$y + $outline_partition_height}]]
}
set srams [insts_of $routing_sram]
foreach sram $srams band $bands {
    lassign $band bottom top
    set master [$sram getMaster]
    set turned [expr {$sram_orientation in {R90 R270 MXR90 MYR90}}]
    set height [microns [expr {$turned ? [$master getWidth] : [$master getHeight]}]]
    set y [expr {round(($bottom + $top - $height) / 2 / 0.42) * 0.42}]
    place_macro -macro_name [$sram getName] -location [list $core_x $y] -orientation $sram_orientation -exact
    $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
# Cut rows bind only the legalizer, so placement blockages over the halos also steer global placement.
foreach sram $srams {
    set box [$sram getBBox]
    set halo [dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PARTITIONS
# One column along the east edge, all R0, u_link0 at the north, with plain channels between them. Rows
# stop short of the partitions' edges, because the abstract blocks Metal1 up to the edge and a rail or
# cell that touches it is a short. No top wire below TopMetal2 runs over them.
foreach partition_inst [insts_of $partition] y $outline_partition_ys {
    place_macro -macro_name [$partition_inst getName] -location [list $outline_partition_x $y] -orientation R0 -exact
    $partition_inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $partition_halo -halo_width_y $channel
set column [[lindex [insts_of $partition] 0] getBBox]
odb::dbBlockage_create $block [$column xMin] [dbu $core_y] [$column xMax] [dbu [expr {$outline_height - $core_y}]]
set inset [dbu $partition_keepout_inset]
foreach partition_inst [insts_of $partition] {
    set box [$partition_inst getBBox]
    foreach layer $partition_keepout_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# PINS
# Input port p enters beside its SRAM, link k leaves at u_link k's height in the partition's bit order,
# the AHB-Lite slave and the time mark come from the north, test and BIST from the south, and clock
# and reset enter at the middle of the west edge.
set strip [list $core_x $outline_partition_x]
foreach sram $srams port {0 1 2 3} band $bands {
    set pins [lmap bterm [$block getBTerms] { if {[string match in${port}_* [$bterm getName]]} { $bterm getName } else continue }]
    set_io_pin_constraint -pin_names $pins -region left:[lindex $band 0]-[microns [[$sram getBBox] yMin]]
}
foreach link {0 1 2 3} band $bands {
    set pins [lmap bterm [$block getBTerms] { if {[string match link${link}_* [$bterm getName]]} { $bterm getName } else continue }]
    set_io_pin_constraint -pin_names [lsort -dictionary $pins] -region right:[join $band -] -group -order
}
set north [lmap bterm [$block getBTerms] { if {[regexp {^(ahb_|time_sync)} [$bterm getName]]} { $bterm getName } else continue }]
set_io_pin_constraint -pin_names $north -region top:[join $strip -]
set south [lmap bterm [$block getBTerms] { if {[regexp {^(bist_|scan_|test_mode)} [$bterm getName]]} { $bterm getName } else continue }]
set_io_pin_constraint -pin_names $south -region bottom:[join $strip -]
set middle [expr {$outline_height / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
