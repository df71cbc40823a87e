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
# Rails on Metal1 join TopMetal1 through via stacks, and the TopMetal1 straps are the partition's supply
# pins for the top. Metal5 runs along the rails, so its straps meet only TopMetal1. Each one lies in the
# middle between two rails: the grid generator drops every stack of a rail whose Metal5 landing comes
# within the layer's spacing of a strap, and then stops.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# TRANSLATION SRAMS
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $translation_sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
