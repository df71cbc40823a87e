source flow/common.tcl
read_libraries
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Power runs on TopMetal1 and TopMetal2, and the TopMetal2 straps are the die's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# The strip between the routing SRAMs and the partitions keeps only the straps near its two ends, so
# that the via stacks leave its Metal2 and Metal4 tracks to the spine. The rails there are fed from
# both ends.
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -number_of_straps $tm1_west_straps
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_east_offset \
    -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its supply on TopMetal1, which the top's TopMetal2 straps meet from above.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ROUTING SRAMS
# Turned a quarter, the SRAMs' Metal4 supply pins run east to west like Metal5, so the core grid's
# TopMetal1 straps meet them through via stacks. With the SRAMs against the core's west edge, a VDD
# strap falls on each of the short VDD! pins along the east edge of the SRAM.
define_pdn_grid -name sram -macro -cells $routing_sram -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# SRAM SUPPLY PINS
# Every shape of an SRAM's supply pins must carry a via stack of the grid, since a shape that no strap
# crosses leaves part of the array unfed without any message from the grid generator.
set block [ord::get_db_block]
set stacks {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend stacks [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set unfed {}
foreach sram [insts_of $routing_sram] {
    set transform [$sram getTransform]
    foreach mterm [[$sram getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $box
                set fed 0
                foreach stack $stacks {
                    lassign $stack stack_net x0 y0 x1 y1
                    if {$stack_net eq $net && $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                        set fed 1
                        break
                    }
                }
                if {!$fed} { lappend unfed "[$sram getName]/[$mterm getName] at [microns [$box xMin]] [microns [$box yMin]]" }
            }
        }
    }
}
if {[llength $unfed]} {
    error "[llength $unfed] SRAM supply pin shapes carry no via of the grid:\n  [join [lrange $unfed 0 9] "\n  "]"
}
puts "SRAM supply pin shapes: all carry vias of the grid"

write_db $build/3_pdn.odb
