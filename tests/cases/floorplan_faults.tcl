# =============================================================================
# floorplan_faults.tcl
# Damaged copy of a placed level for the floorplan check
# =============================================================================
# Swaps the first two south pins, turns the first macro to MX and moves one
# cell onto it, so that the order, orientation and keep-out checks must fail.

read_db $::env(ODB)
set block [ord::get_db_block]

set pins {}
foreach name {des_data\[0\] des_data\[4\] grp0_data\[0\] grp0_data\[4\]} {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm ne "NULL"} {
        lappend pins [lindex [$bterm getBPins] 0]
    }
}
set first  [lindex [[lindex $pins 0] getBoxes] 0]
set second [lindex [[lindex $pins 1] getBoxes] 0]
set layer  [$first getTechLayer]
set a [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
set b [list [$second xMin] [$second yMin] [$second xMax] [$second yMax]]
odb::dbBox_destroy $first
odb::dbBox_destroy $second
odb::dbBox_create [lindex $pins 0] $layer {*}$b
odb::dbBox_create [lindex $pins 1] $layer {*}$a

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [info exists box]} {
        $inst setLocation [$box xMin] [$box yMin]
        break
    }
}

write_db $::env(ODB_BAD)
