# After placement repair: checks again, then the figures of the placed design
source [file join [file dirname [info script]] checks.tcl]

check_timed_endpoints
check_macros $::env(SRAM_HALO)
check_supplies

set report [file join $::env(REPORTS_DIR) 3_6_place_summary.rpt]
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
set logic_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set out [open $report w]
puts $out "cells            $cells"
puts $out "tap_cells        $taps"
puts $out "slvt_share       [format %.3f [expr {double($slvt) / $cells}]]"
puts $out "cell_area_um2    [format %.1f [expr {$logic_area / $dbu2}]]"
puts $out "macro_area_um2   [format %.1f [expr {$macro_area / $dbu2}]]"
puts $out "core_area_um2    [format %.1f [expr {$core_area / $dbu2}]]"
puts $out "utilization      [format %.3f [expr {($logic_area + $macro_area) / $core_area}]]"
puts $out "free_utilization [format %.3f [expr {$logic_area / ($core_area - $macro_area)}]]"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "wns_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $out "tns_$name [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $out "hold_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
close $out
puts [exec cat $report]

report_checks -path_delay max -group_path_count 5 -format end > [file join $::env(REPORTS_DIR) 3_6_setup_end.rpt]
report_checks -path_delay max -fields {slew cap fanout} > [file join $::env(REPORTS_DIR) 3_6_setup_path.rpt]
