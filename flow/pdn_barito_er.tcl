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
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its supply on TopMetal1, which the top's TopMetal2 straps meet from above.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ROUTING SRAMS
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $routing_sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
