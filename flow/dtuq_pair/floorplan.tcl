# Outline check, then the scan swap

set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set logic_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set utilization [expr {($logic_area + $macro_area) / $core_area}]
set free_utilization [expr {$logic_area / ($core_area - $macro_area)}]
utl::info FLW 920 [format "Core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%% (%.1f%% of the free area)" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
    [expr {$logic_area / $dbu2}] [expr {$macro_area / $dbu2}] \
    [expr {100 * $utilization}] [expr {100 * $free_utilization}]]

if {abs(2.0 * [$core dx] - [$core dy]) > 0.01 * [$core dy]} {
    utl::error FLW 921 "The core is no 1:2 portrait rectangle."
}

# Legalization and repair lose time fast once cells fill over 65% of the room
# the SRAMs leave, so a netlist that large needs a new outline first.
if {$free_utilization > 0.65} {
    utl::error FLW 922 "Cells fill [format %.0f [expr {100 * $free_utilization}]]% of the free core area."
}

source [file join [file dirname [info script]] scan_insert.tcl]
