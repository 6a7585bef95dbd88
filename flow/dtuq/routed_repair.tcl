# Hold and slew repair on extracted parasitics, with an ECO route each round

# Each round times the layout with the extraction that sign-off uses, the
# open extractor with the platform's rules. The router's own extraction
# leaves out the via resistance, and on run 10 it read 26 ps more hold on the
# tone inputs of u_pair4 than sign-off did.
upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set rounds $::env(ROUTED_REPAIR_ROUNDS)
set hold_margin $::env(ROUTED_HOLD_MARGIN)
set hold_options [expr {[info exists ::env(ROUTED_HOLD_ARGS)] ? $::env(ROUTED_HOLD_ARGS) : {}}]
set extract_script [file join [file dirname [info script]] .. common extract.tcl]
set def_file $::env(RESULTS_DIR)/5_2_route_repair.def
set spef_file $::env(RESULTS_DIR)/5_2_route_repair.spef

proc extract_routed {script def_file spef_file log_file} {
    write_def $def_file
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_SPEF) $spef_file
    exec $::env(EXTRACT_EXE) -no_init -exit $script >& $log_file
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef_file
    }
}

# Worst setup and hold over the corners, and the data nets over the slew limit
proc routed_figures {} {
    set setup 1e30
    set hold 1e30
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    list $setup $hold [dict size [slow_loads]]
}

# The input pins over the slew limit on each data net. Clock nets are left
# to the plan and the tree, whose own limit is far tighter.
proc slow_loads {} {
    set block [ord::get_db_block]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set loads [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} continue
        dict lappend loads [get_full_name $net] $pin
    }
    return $loads
}

# The pins of each signal net, with the places and sizes of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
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

proc count_cells {pattern} {
    llength [get_cells -quiet $pattern]
}

# The clock plan stays as built.
set_dont_touch [get_cells clock_*]

# The repair aims 10% inside the kit's 320 ps slew limit, since the last
# round's ECO route can move a wire's end by that much.
set_max_transition [expr {0.9 * $::env(ROUTED_MAX_SLEW)}] [current_design]

# The routing step reads no dont-use list, and its repairs would take the
# delay cells.
set_dont_use $::env(DONT_USE_CELLS)

for {set round 1} {1} {incr round} {
    set start [clock seconds]
    extract_routed $extract_script $def_file $spef_file $::env(LOG_DIR)/5_2_route_extract_$round.log
    lassign [routed_figures] setup hold slews
    set line [format "Round %d: setup %.1f ps, hold %.1f ps, %d data nets over the slew aim" $round $setup $hold $slews]
    if {$setup >= 0 && $hold >= 0 && $slews == 0} {
        utl::info FLW 980 "$line; met."
        break
    }
    if {$round > $rounds} {
        utl::warn FLW 982 "$line; not met after $rounds rounds."
        break
    }

    # edits, with the fill taken out so that new cells find free sites
    set before [net_pins]
    set split_before [count_cells slew_split*]
    set hold_before [count_cells hold*]
    remove_fillers
    global_route -start_incremental
    if {$slews > 0} {
        split_slow_wires
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    }
    if {$setup < 0} {
        repair_timing -setup -sequence $::env(SETUP_MOVE_SEQUENCE)
    }
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_route -end_incremental

    # ECO route of every net whose pins changed or moved
    set after [net_pins]
    set rewired 0
    dict for {name signature} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rewired
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

    utl::info FLW 981 [format "%s; %d split buffers, %d hold buffers, %d nets routed again, %d s." \
        $line [expr {[count_cells slew_split*] - $split_before}] [expr {[count_cells hold*] - $hold_before}] \
        $rewired [expr {[clock seconds] - $start}]]
}

# Port buffers must still stand beside their pins.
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
    utl::error FLW 983 "[llength $loose] port buffers are not held at their pins: [lrange $loose 0 9]"
}
utl::info FLW 984 "All $held port buffers lie within $::env(PORT_BUFFER_REACH) um of their pins."
