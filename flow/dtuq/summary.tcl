# Figures of a stage: cells, slack, clock arrival at the top's flops and at the
# partition clock pins, in reports named after ::summary_stage

set block [ord::get_db_block]
set stage $::summary_stage
set reports $::env(REPORTS_DIR)

# cells, without the partitions
set cells 0
set taps 0
set fill 0
set slvt 0
set hold_buffers 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# clock buffers on both clock networks
set clock_buffers 0
set todo [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set seen [dict create]
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKINV|INV|ICG|AO22)} $master]} continue
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            incr clock_buffers
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}

# Early and late arrival of a clock at a pin, as the timer reports it
proc clock_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    return [list $early $late]
}

set out [open [file join $reports ${stage}_summary.rpt] w]
puts $out "cells            $cells"
puts $out "tap_cells        $taps"
puts $out "fill_cells       $fill"
puts $out "slvt_share       [format %.3f [expr {double($slvt) / $cells}]]"
puts $out "clock_buffers    $clock_buffers"
puts $out "hold_buffers     $hold_buffers"
puts $out "cell_area_um2    [format %.1f [expr {$area / $dbu2}]]"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "wns_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $out "tns_$name [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $out "hold_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
puts $out "slew_violations        [sta::max_slew_violation_count]"
puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
puts $out "fanout_violations      [sta::max_fanout_violation_count]"

# clock arrival at the top's own registers, for each clock, and at the
# partition clock pins; the partitions' own latency comes on top of the last
set registers [all_registers -clock_pins]
foreach scene [sta::scenes] {
    set name [$scene name]
    set arrivals [dict create]
    foreach pin $registers {
        set kind [expr {[get_property [$pin instance] ref_name] eq "dtuq_pair" ? "pair_pin" : "flop"}]
        foreach clock {clk pclk} {
            set times [clock_arrival $pin $name $clock]
            if {[llength $times]} {
                dict lappend arrivals ${kind}_$clock {*}$times
            }
        }
    }
    dict for {kind times} $arrivals {
        puts $out [format "latency_%s_%s %.1f %.1f" $kind $name \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -scenes $name -clocks clk]
        if {[regexp "(\[-0-9.\]+) $check skew" $text -> skew]} {
            puts $out "skew_${check}_$name $skew"
        }
    }
}
set slews [lmap pin $registers {get_property $pin slew_max}]
puts $out [format "clock_slew_max %.1f" [tcl::mathfunc::max {*}$slews]]
close $out
puts [exec cat [file join $reports ${stage}_summary.rpt]]

report_clock_latency -include_internal_latency > [file join $reports ${stage}_latency.rpt]
report_clock_skew -setup > [file join $reports ${stage}_skew.rpt]
report_clock_skew -hold >> [file join $reports ${stage}_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports ${stage}_setup_end.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $reports ${stage}_hold_end.rpt]
report_checks -path_delay max -fields {slew cap fanout} > [file join $reports ${stage}_setup_path.rpt]
