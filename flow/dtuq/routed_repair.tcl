# Hold and slew repair on extracted parasitics, with an ECO route each round

# The rounds are those of flow/common/routed_repair.tcl. On run 10 the
# router's own extraction read 26 ps more hold on the tone inputs of u_pair4
# than sign-off did.
upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

source [file join [file dirname [info script]] .. common routed_repair.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] slew.tcl]

# The input pins over the slew limit on each data net, those that the mode
# ports hold constant included. Clock nets are left to the plan and the
# tree, whose own limit is far tighter.
proc slow_loads {} {
    set block [ord::get_db_block]
    set loads [dict create]
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} continue
        dict lappend loads [get_full_name $net] $pin
    }
    return $loads
}

proc pin_location {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc over_partition {x y} {
    upvar #0 dtuq_plan plan
    for {set column 0} {$column < 4} {incr column} {
        if {$x < $plan(column_x$column) || $x > $plan(column_x$column) + $plan(pair_width)} continue
        foreach row_y [list $plan(row_y0) $plan(row_y1)] {
            if {$y >= $row_y && $y <= $row_y + $plan(pair_height)} {
                return 1
            }
        }
    }
    return 0
}

# The place for a buffer between a driver and its loads: halfway, or where
# halfway lies over a partition, the point in a gap (the west band, a channel
# between the columns, the channel between the rows or the north and south
# bands) whose longer wire, to the driver or to the loads, is shortest.
proc split_place {driver_x driver_y load_x load_y} {
    upvar #0 dtuq_plan plan
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    if {![over_partition $x $y]} {
        return [list $x $y]
    }
    set columns [list [expr {$plan(core_x0) + $plan(west) / 2}]]
    for {set column 1} {$column < 4} {incr column} {
        lappend columns [expr {$plan(column_x$column) - $plan(x_channel) / 2}]
    }
    set rows [list [expr {$plan(core_y0) + $plan(south) / 2}] [expr {$plan(channel_y0) + $plan(y_channel) / 2}] \
        [expr {$plan(north_y0) + $plan(north) / 2}]]
    set candidates [concat [lmap gap $columns { list $gap $y }] [lmap gap $rows { list $x $gap }]]
    set best ""
    foreach point $candidates {
        lassign $point gap_x gap_y
        set reach [expr {max(abs($gap_x - $driver_x) + abs($gap_y - $driver_y), \
                             abs($gap_x - $load_x) + abs($gap_y - $load_y))}]
        if {$best eq "" || $reach < $best_reach} {
            set best $point
            set best_reach $reach
        }
    }
    return $best
}

# Loads that break the slew limit get a buffer halfway along the wire from
# their driver. A larger driver does not help: the 220 um from the north band
# to the channel between the rows read 3.1 kohm on M7 alone, and 406 ps at
# the load behind BUFx12f.
proc split_slow_wires {} {
    set block [ord::get_db_block]
    dict for {name pins} [slow_loads] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            if {[string match clock_* [get_full_name [get_property $driver instance]]]} continue
            lassign [pin_location $driver] x y
        } else {
            set port [get_ports -quiet -of_objects $net]
            if {![llength $port]} continue
            set box [[$block findBTerm [get_full_name $port]] getBBox]
            set x [ord::dbu_to_microns [$box xCenter]]
            set y [ord::dbu_to_microns [$box yCenter]]
        }
        set load_x 0.0
        set load_y 0.0
        foreach pin $pins {
            lassign [pin_location $pin] pin_x pin_y
            set load_x [expr {$load_x + $pin_x / [llength $pins]}]
            set load_y [expr {$load_y + $pin_y / [llength $pins]}]
        }
        # A port buffer keeps its dont-touch mark, which only bars the split
        # while the buffer's input pin moves to the new net.
        set held {}
        foreach pin $pins {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
            -location [split_place $x $y $load_x $load_y] -buffer_name slew_split -net_name slew_split_wire
        foreach inst $held {
            $inst setDoNotTouch 1
        }
    }
}

# The clock plan stays as built.
set_dont_touch [get_cells clock_*]

# The repair aims 10% inside the kit's 320 ps slew limit, since the last
# round's ECO route can move a wire's end by that much.
set_max_transition [expr {0.9 * $::env(ROUTED_MAX_SLEW)}] [current_design]

# The balance before routing times the plan's long wires on estimates,
# which read the trunk lines about 30 ps faster than their extraction (run
# 24, clock_east and clock_base_3), so the taps whose port registers lie
# more than PORT_SPREAD from their mean are found again here on the
# extraction. Here the balance works from both sides: a late tap, such as
# the two clock-gate taps at the north end of column 3's spine in run 32, is
# brought forward, since a delay buffer on another tap moves the mean only by
# that tap's share of the port registers. A tap that no move helped in an
# earlier round counts no more.
set ::port_taps_settled {}

# The window is kept at the fast corner too, where the sign-off extraction
# first shows how much the taps behind long delay chains gain.
set ::fast_taps_settled {}

proc broken_limits {} {
    set taps [clock_taps]
    set ::fast_taps {}
    foreach entry [early_fast_taps $taps] {
        lassign $entry name offset
        if {$name in $::fast_taps_settled} continue
        utl::info FLW 992 [format "Tap %s: flops up to %.1f ps before the window at the fast corner." $name $offset]
        lappend ::fast_taps $name
    }
    set ::taps_off {}
    foreach {name side offset} [port_taps_off $taps {early late}] {
        if {$name in $::port_taps_settled} continue
        utl::info FLW 986 [format "Tap %s: port registers up to %.1f ps %s the mean." \
            $name $offset [expr {$side eq "early" ? "before" : "after"}]]
        lappend ::taps_off $name
    }
    expr {[dict size [slow_loads]] + [llength $::fast_taps] + [llength $::taps_off]}
}

proc mend_limits {} {
    split_slow_wires
    if {[llength $::fast_taps] || [llength $::taps_off]} {
        set taps [clock_taps]
        unset_dont_touch [get_cells clock_*]
        balance_fast_window 5_2_route $taps [window_end $taps] {}
        balance_port_registers 5_2_route $taps [window_end $taps] {} {early late}
        set_dont_touch [get_cells clock_*]
    }
}

set hold_options [expr {[info exists ::env(ROUTED_HOLD_ARGS)] ? $::env(ROUTED_HOLD_ARGS) : {}}]
repair_routed_rounds $::env(ROUTED_REPAIR_ROUNDS) 0 $::env(ROUTED_HOLD_MARGIN) $hold_options \
    broken_limits "data nets over the slew aim, taps before the fast window and taps off the port registers' mean" mend_limits

# Port buffers must still stand beside their pins.
set block [ord::get_db_block]
set held 0
set loose {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set reach [ord::dbu_to_microns [expr {abs([$pin xCenter] - [$cell xCenter]) + abs([$pin yCenter] - [$cell yCenter])}]]
    if {$reach <= $::env(PORT_BUFFER_REACH) && [$inst isDoNotTouch] && [$net isDoNotTouch]} {
        incr held
    } else {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] || !$held} {
    utl::error FLW 988 "[llength $loose] port buffers are not held at their pins: [lrange $loose 0 9]"
}
utl::info FLW 989 "All $held port buffers lie within $::env(PORT_BUFFER_REACH) um of their pins."
