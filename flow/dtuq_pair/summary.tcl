# Figures of a stage: cells, slack, insertion delay and skew, in reports named
# after ::summary_stage

set block [ord::get_db_block]
set stage $::summary_stage
set reports $::env(REPORTS_DIR)

# cells
set cells 0
set taps 0
set fill 0
set slvt 0
set hold_buffers 0
set logic_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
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
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Clock buffers are the buffers and inverters on the clock network, below
# clock gates too.
set clock_buffers 0
set todo [list [[$block findBTerm clk] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKINV|INV|ICG)} $master]} continue
        if {![string match ICG* $master]} {
            incr clock_buffers
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}

# Early and late clock arrival at a register clock pin, as the timer reports it.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "(clk ^) r "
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
puts $out "cells_with_taps  [expr {$cells + $taps}]"
puts $out "fill_cells       $fill"
puts $out "slvt_share       [format %.3f [expr {double($slvt) / $cells}]]"
puts $out "clock_buffers    $clock_buffers"
puts $out "hold_buffers     $hold_buffers"
puts $out "cell_area_um2    [format %.1f [expr {$logic_area / $dbu2}]]"
puts $out "utilization      [format %.3f [expr {($logic_area + $macro_area) / $core_area}]]"
puts $out "free_utilization [format %.3f [expr {$logic_area / ($core_area - $macro_area)}]]"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "wns_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $out "tns_$name [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $out "hold_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
puts $out "slew_violations        [sta::max_slew_violation_count]"
puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
puts $out "fanout_violations      [sta::max_fanout_violation_count]"

# insertion delay at flops and SRAMs, and their spread, by corner
set registers [all_registers -clock_pins]
foreach scene [sta::scenes] {
    set name [$scene name]
    set arrivals {flop {} sram {}}
    foreach pin $registers {
        set times [clock_arrival $pin $name]
        if {![llength $times]} continue
        set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
        dict lappend arrivals $kind {*}$times
    }
    dict for {kind times} $arrivals {
        if {![llength $times]} {
            utl::error FLW 964 "No clock arrival at any $kind at corner $name."
        }
        puts $out [format "latency_%s_%s %.1f %.1f" $kind $name \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set all [concat {*}[dict values $arrivals]]
    puts $out [format "spread_%s %.1f" $name [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -scenes $name]
        if {[regexp "(\[-0-9.\]+) $check skew" $text -> skew]} {
            puts $out "skew_${check}_$name $skew"
        }
    }
}

# worst clock slew at any register over the corners
set slews [lmap pin $registers {get_property $pin slew_max}]
puts $out [format "clock_slew_max %.1f" [tcl::mathfunc::max {*}$slews]]
close $out
puts [exec cat [file join $reports ${stage}_summary.rpt]]

report_clock_skew -setup > [file join $reports ${stage}_skew.rpt]
report_clock_skew -hold >> [file join $reports ${stage}_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports ${stage}_setup_end.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $reports ${stage}_hold_end.rpt]
report_checks -path_delay max -fields {slew cap fanout} > [file join $reports ${stage}_setup_path.rpt]
