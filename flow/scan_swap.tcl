# Every flip-flop becomes its scan twin here, before the power grid: on IHP the stock swap crashes once
# the grid is built. Until the chains are stitched, SCE listens to scan_en and SCD holds the flop's own Q.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_(dfrbpq?_[0-9])$} $name {sg13g2_s\1} twin_name]} continue
    set twin [$db findMaster $twin_name]
    set place [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set inst_name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block ${inst_name}__q]
    }
    [$scan findITerm SCD] connect [$q getNet]
    [$scan findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$place
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flip-flops"
