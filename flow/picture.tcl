foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# VIEW
# The display controls need a window, so what would hide the placement leaves this session's copy of
# the design instead: fill cells, the supply grid and the signal wires.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width $::env(WIDTH) $::env(PICTURE)
