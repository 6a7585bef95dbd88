# SRAM placement: table SRAMs in the south corners, reorder SRAMs in the north
# corners, the assembler SRAM in the middle. SRAM pins are on the left edge, so
# the west column is mirrored (MY) to face the logic. Line 0 is on the west side.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc find_sram {path} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[regexp "(^|\[./\])[string map {/ {[./]}} $path]\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 940 "[llength $found] SRAMs match $path."
    }
    return [lindex $found 0]
}

# The pins sit on M4 tracks only if the SRAM origin is on the M4 pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
proc snap {value pitch} {
    expr {$pitch * round(double($value) / $pitch)}
}

set table0   [find_sram u_table_store/u_ram0/u_macro]
set table1   [find_sram u_table_store/u_ram1/u_macro]
set assembly [find_sram u_assembler/u_ram/u_macro]
set reorder0 [find_sram u_reorder/u_ram0/u_macro]
set reorder1 [find_sram u_reorder/u_ram1/u_macro]

set width  [[$table0 getMaster] getWidth]
set height [[$table0 getMaster] getHeight]
set west   [$core xMin]
set east   [expr {[$core xMax] - $width}]
set south  [$core yMin]
set north  [expr {[$core yMax] - $height}]
set middle_x [snap [expr {([$core xMin] + [$core xMax] - $width) / 2}] $m4_pitch]
set middle_y [snap [expr {([$core yMin] + [$core yMax] - $height) / 2}] $m4_pitch]

# placement
foreach {inst x y orient} [list \
        $table0   $west $south MY \
        $table1   $east $south R0 \
        $reorder0 $west $north MY \
        $reorder1 $east $north R0 \
        $assembly $middle_x $middle_y R0] {
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus LOCKED
}

# The halos are the row cuts around each SRAM (MACRO_ROWS_HALO_X/Y).

# The late reorder change needs room beside its SRAMs, so a 12 x 12.5 um
# region midway between the two reorder SRAMs is kept nearly empty. The
# blockage is soft, because a density limit would make the tap cells under it
# illegal. Global placement leaves it free and only legalization may use it.
set left  [ord::dbu_to_microns [[$reorder0 getBBox] xMax]]
set right [ord::dbu_to_microns [[$reorder1 getBBox] xMin]]
set centre_x [expr {($left + $right) / 2}]
set centre_y [ord::dbu_to_microns [expr {([[$reorder0 getBBox] yMin] + [[$reorder0 getBBox] yMax]) / 2}]]
create_blockage -soft -region [list [expr {$centre_x - 6}] [expr {$centre_y - 6.25}] \
    [expr {$centre_x + 6}] [expr {$centre_y + 6.25}]]

source [file join [file dirname [info script]] .. common checks.tcl]
check_macros $::env(SRAM_HALO)
