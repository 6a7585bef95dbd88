# Pin regions by interface: tones on the south edge, the request, return and
# release buses in thirds of the north edge, and control, clock, reset and scan
# on the west edge. North and south pins go on M5, west pins on M4.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set third [expr {$die_width / 3}]

proc ports {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The west edge is free between the table and reorder SRAMs, less their halos.
set halo $::env(SRAM_HALO)
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set inst
}]
set west_low 0
set west_high [ord::dbu_to_microns [$die yMax]]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] > [$die xMin] + [$die dx] / 4} continue
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$high < [ord::dbu_to_microns [$die yCenter]]} {
        set west_low [expr {max($west_low, $high + $halo)}]
    } else {
        set west_high [expr {min($west_high, $low - $halo)}]
    }
}

# The south edge is free between the two table SRAMs.
set south_low [ord::dbu_to_microns [$die xMin]]
set south_high [ord::dbu_to_microns [$die xMax]]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMin] + [$die dy] / 4} continue
    if {[$box xMin] < [$die xCenter]} {
        set south_low [expr {max($south_low, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    } else {
        set south_high [expr {min($south_high, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    }
}

# clock at mid-height of the west edge
set clock_y [expr {($west_low + $west_high) / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary

# Since RTL freeze every other pin stands where frozen_pins.tcl puts it, so that the
# top and the late change meet the same pins. The regions below placed them
# before freeze, and place them again only if that file is removed.
set frozen [file join [file dirname [info script]] frozen_pins.tcl]
if {[file exists $frozen]} {
    source $frozen
    return
}

# tones
set_io_pin_constraint -region bottom:$south_low-$south_high \
    -pin_names [ports {tone_valid tone_line tone_last tone_data[*] tone_ready}]

# request, return and release, west to east
set_io_pin_constraint -region top:0-$third \
    -pin_names [ports {req_grant req_pending req_words[*] req_valid req_sop req_eop req_line req_data[*]}]
set_io_pin_constraint -region top:$third-[expr {2 * $third}] \
    -pin_names [ports {ret_valid ret_sop ret_eop ret_line ret_seq[*] ret_pass ret_data[*] ret_credit[*]}]
set_io_pin_constraint -region top:[expr {2 * $third}]-$die_width \
    -pin_names [ports {out_grant out_request out_words[*] out_valid out_sop out_eop out_line out_seq[*] out_data[*]}]

# control, reset and scan
set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names [ports {olr_* sw_* stat_* rst_n scan_en scan_in[*] scan_out[*]}]
