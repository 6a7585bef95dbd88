# Clock balance of the top. The partitions' flops lie between the two values
# of PAIR_CLOCK_LATENCY behind their clock pin, and every flop of the flat
# design, top and partitions, must come within CLOCK_SPREAD of the latest one.
# Delay buffers can only make a branch later, so the latest tap or partition
# flop sets the window, and the taps, the partition pins and the test-mode
# selection that come early are delayed into it. Times are late arrivals at
# the slow corner.

# Register clock pins below a net, through buffers, inverters and clock gates
proc clock_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clock_pins_below [$output getNet]]
                }
            }
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# One more delay buffer ahead of a pin, beside the pin
proc pad_pin {pin cell} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_pad -net_name clock_delay]
    set_dont_touch $buffer
    return $buffer
}

proc partition_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name == dtuq_pair" *] -filter "name == clk"
}

# Each tap of the plan with the register clock pins below it
proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        lappend taps [list [$inst getName] [clock_pins_below [[$inst findITerm Y] getNet]]]
    }
    return $taps
}

# The end of the window: the latest partition flops or tap mean
proc window_end {taps} {
    lassign $::env(PAIR_CLOCK_LATENCY) internal_early internal_late
    set latest 0.0
    foreach pin [partition_clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $internal_late)}]
    }
    foreach tap $taps {
        set latest [expr {max($latest, [mean_arrival [lindex $tap 1]])}]
    }
    return $latest
}

# Pads the taps, the partition pins and the test-mode selection; the caller
# has estimated the parasitics. Returns the start of the window.
proc balance_clock {stage} {
    set block [ord::get_db_block]
    set pad_cell BUFx2_ASAP7_75t_L
    set pin_pad_cell BUFx12_ASAP7_75t_L
    lassign $::env(PAIR_CLOCK_LATENCY) internal_early internal_late
    set spread $::env(CLOCK_SPREAD)

    # The plan buffers are kept from the repairs, but take delay buffers here.
    unset_dont_touch [get_cells clock_*]

    # A partition clock pin that comes early takes its delay buffers right
    # ahead of the pin, so that the partition still sees a sharp edge.
    set pair_pins [partition_clock_pins]
    set taps [clock_taps]
    set latest [window_end $taps]
    foreach tap $taps {
        lassign $tap name pins
        utl::info FLW 973 [format "%s: tap %s, %d registers, mean %.1f ps before delay." \
            $stage $name [llength $pins] [mean_arrival $pins]]
    }
    set target [expr {$latest - $spread}]
    utl::info FLW 974 [format "%s: latest flops at %.1f ps, window from %.1f ps." $stage $latest $target]

    foreach pin $pair_pins {
        while {[get_property $pin arrival_max_rise] + $internal_early < $target} {
            pad_pin $pin $pin_pad_cell
            estimate_parasitics {*}$::balance_parasitics
        }
    }
    # A tap aims its mean at the start of the window plus half the spread of a
    # partition's own flops, so that its earliest flops stay inside too.
    foreach tap $taps {
        lassign $tap name pins
        set input [get_pins $name/A]
        while {[mean_arrival $pins] < $target + ($internal_late - $internal_early) / 2} {
            pad_pin $input $pad_cell
            estimate_parasitics {*}$::balance_parasitics
        }
    }

    # In test mode the APB flops take clk through the selection, and their
    # tree adds what it adds for pclk. The selection's clk input is delayed
    # so that they shift in step with the core flops.
    set selection [get_pins -of_objects [get_nets -of_objects [get_pins clock_select/Y]] -filter "direction == input"]
    set selection_cell [get_full_name [get_property $selection instance]]
    set apb_pins [clock_pins_below [[[$block findInst $selection_cell] findITerm Y] getNet]]
    set behind [expr {[mean_arrival $apb_pins] - [get_property [get_pins $selection_cell/B1] arrival_max_rise]}]
    set input [get_pins clock_select/A]
    while {[get_property $selection arrival_max_rise] + $behind < $target + ($internal_late - $internal_early) / 2} {
        pad_pin $input $pad_cell
        estimate_parasitics {*}$::balance_parasitics
    }

    balance_port_registers $stage $taps $latest [list estimate_parasitics {*}$::balance_parasitics]

    set late 0.0
    foreach pin $pair_pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    utl::info FLW 975 [format "%s: %d delay buffers; partition pins up to %.1f ps, APB flops in test mode at %.1f ps." \
        $stage [llength [get_cells clock_pad*]] $late [expr {[get_property $selection arrival_max_rise] + $behind}]]
    foreach tap $taps {
        lassign $tap name pins
        utl::info FLW 976 [format "%s: tap %s, mean %.1f ps." $stage $name [mean_arrival $pins]]
    }
    set_dont_touch [get_cells clock_*]
    return $target
}

# Registers on port paths: every register that a timing path from an input
# port ends at or a path to an output port starts from. Returns their cells'
# names as dictionary keys. Repairs keep the registers, so the set is found
# once a run.
proc port_register_cells {} {
    if {[info exists ::port_register_cells]} {
        return $::port_register_cells
    }
    set cells [dict create]
    foreach port [all_inputs -no_clocks] {
        foreach end [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach end [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 5000] {
            set pin [get_property $end startpoint]
            if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    set ::port_register_cells $cells
    return $cells
}

# The taps that clock port registers, each as its name, the port registers'
# clock pins and all its clock pins
proc port_groups {taps} {
    set ports [port_register_cells]
    set groups {}
    foreach tap $taps {
        lassign $tap name pins
        set own [lmap pin $pins {
            if {![dict exists $ports [get_full_name [get_property $pin instance]]]} continue
            set pin
        }]
        if {[llength $own]} {
            lappend groups [list $name $own $pins]
        }
    }
    if {![llength $groups]} {
        utl::error FLW 983 "No port register hangs on a tap of the clock plan."
    }
    return $groups
}

# The port registers' mean arrival, late at the slow corner and early at the
# fast one, and for each group how far its earliest register comes before
# that mean and its latest after it, at either corner
proc port_spread {groups} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach group $groups {
        foreach pin [lindex $group 1] {
            set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
            set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
            incr count
        }
    }
    set slow [expr {$slow / $count}]
    set fast [expr {$fast / $count}]
    set spreads {}
    foreach group $groups {
        set early 0.0
        set late 0.0
        foreach pin [lindex $group 1] {
            set slow_offset [expr {[get_property $pin arrival_max_rise] - $slow}]
            set fast_offset [expr {[get_property $pin arrival_min_rise] - $fast}]
            set early [expr {max($early, -$slow_offset, -$fast_offset)}]
            set late [expr {max($late, $slow_offset, $fast_offset)}]
        }
        lappend spreads [list $early $late]
    }
    list $slow $fast $count $spreads
}

# The port registers' clock pins all lie within 50 ps of their mean arrival
# at every corner (the limits). Taps are delayed by buffer chains, which
# speed up from the slow to the fast corner more than the plan's long wires,
# so a register that the slow corner puts 30 ps early came 55 ps early at
# the fast one (run 24). The taps whose port registers come more than
# PORT_SPREAD (ps) before the mean, late at the slow corner or early at the
# fast one, are named here, each with how far.
proc early_port_taps {taps} {
    set groups [port_groups $taps]
    lassign [port_spread $groups] slow fast count spreads
    set early_taps {}
    foreach group $groups spread $spreads {
        if {[lindex $spread 0] > $::env(PORT_SPREAD)} {
            lappend early_taps [lindex $group 0] [lindex $spread 0]
        }
    }
    return $early_taps
}

# Each such tap takes one more delay buffer at a time, the earliest first,
# while its latest flop stays before the end of the window; retime is run
# after each buffer. A buffer delays a tap about twice as much at the slow
# corner as at the fast one, so a buffer that leaves the tap's worst offset
# from the mean, early or late, no smaller than before is taken out again,
# and the tap is done.
proc balance_port_registers {stage taps latest retime} {
    set pad_cell BUFx2_ASAP7_75t_L
    set groups [port_groups $taps]
    set done {}
    set added 0
    while {1} {
        lassign [port_spread $groups] slow fast count spreads
        set worst ""
        foreach group $groups spread $spreads {
            lassign $group name own pins
            lassign $spread early late
            if {$name in $done || $early <= $::env(PORT_SPREAD) || ($worst ne "" && $early <= $worst_early)} continue
            set last 0.0
            foreach pin $pins {
                set last [expr {max($last, [get_property $pin arrival_max_rise])}]
            }
            if {$last < $latest} {
                set worst $name
                set worst_early $early
                set worst_offset [expr {max($early, $late)}]
            }
        }
        if {$worst eq ""} break
        set buffer [pad_pin [get_pins $worst/A] $pad_cell]
        {*}$retime
        lassign [port_spread $groups] slow fast count spreads
        foreach group $groups spread $spreads {
            if {[lindex $group 0] eq $worst} {
                set offset [expr {max([lindex $spread 0], [lindex $spread 1])}]
            }
        }
        if {$offset >= $worst_offset} {
            unset_dont_touch $buffer
            remove_buffers $buffer
            {*}$retime
            lappend done $worst
        } else {
            incr added
        }
    }
    lassign [port_spread $groups] slow fast count spreads
    utl::info FLW 984 [format "%s: %d port registers on %d taps, mean %.1f ps late at the slow corner and %.1f ps early at the fast one; %d delay buffers added." \
        $stage $count [llength $groups] $slow $fast $added]
    foreach group $groups spread $spreads {
        lassign $group name own
        lassign $spread early late
        utl::info FLW 985 [format "%s: tap %s, %d port registers, from %.1f ps before to %.1f ps after the mean." \
            $stage $name [llength $own] $early $late]
    }
}
