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

# One more delay buffer ahead of a partition clock pin, beside the pin's
# driver. The pin stands in a channel that placement blockages keep free, so
# a buffer beside it would be legalized out of the channel, up to 100 um
# away. The long wire to the pin moves to the buffer's output and keeps the
# clock's wide rule.
proc pad_partition_pin {pin cell} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 977 "No driver on the clock net of [get_full_name $pin]."
    }
    lassign [$driver getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_pad -net_name clock_delay]
    set_dont_touch $buffer
    set wire [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    $wire setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $wire setNonDefaultRule [$net getNonDefaultRule]
    }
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

    # A partition clock pin that comes early takes its delay buffers at the
    # head of its wire, and the last of them drives the partition.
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
            pad_partition_pin $pin $pin_pad_cell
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
# PORT_SPREAD (ps) from the mean, late at the slow corner or early at the
# fast one, are named here with how far and on which side. Without late,
# only the early side counts.
proc port_taps_off {taps {sides {early}}} {
    set groups [port_groups $taps]
    lassign [port_spread $groups] slow fast count spreads
    set off {}
    foreach group $groups spread $spreads {
        lassign $spread early late
        if {$early > $::env(PORT_SPREAD)} {
            lappend off [lindex $group 0] early $early
        } elseif {"late" in $sides && $late > $::env(PORT_SPREAD)} {
            lappend off [lindex $group 0] late $late
        }
    }
    return $off
}

proc worst_offset {spread} {
    expr {max([lindex $spread 0], [lindex $spread 1])}
}

# The largest offset of any tap, and that of the named tap
proc port_offsets {groups name} {
    lassign [port_spread $groups] slow fast count spreads
    set largest 0.0
    set own 0.0
    foreach group $groups spread $spreads {
        set largest [expr {max($largest, [worst_offset $spread])}]
        if {[lindex $group 0] eq $name} {
            set own [worst_offset $spread]
        }
    }
    list $largest $own
}

# The buffers, inverters and clock gates of a tap's clock network
proc clock_cells_below {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[clock_cells_below [$output getNet]]
            }
        }
    }
    return $cells
}

proc earliest_arrival {pins} {
    set first 1e30
    foreach pin $pins {
        set first [expr {min($first, [get_property $pin arrival_max_rise])}]
    }
    return $first
}

proc latest_arrival {pins} {
    set last 0.0
    foreach pin $pins {
        set last [expr {max($last, [get_property $pin arrival_max_rise])}]
    }
    return $last
}

# The kit's threshold flavours from slow to fast. The plan's buffers are
# already SLVT, the tree builder's LVT, and the clock gates come from the
# RTL as RVT.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $vt]
    if {$next eq ""} {
        return ""
    }
    return $stem$next
}

proc swap_master {inst name} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $name]
    $inst setDoNotTouch $kept
}

# Ways to bring a late tap forward, strongest first: take out a delay buffer
# ahead of it, make its clock gates one threshold faster, then the buffers of
# its tree. Each is its kind with the commands that make it and those that
# take it back.
proc earlier_moves {name pad_cell} {
    set block [ord::get_db_block]
    set tap [$block findInst $name]
    set moves {}

    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[string match clock_pad* $driver]} {
            lappend moves [list pad [list [list remove_pad $driver]] [list [list pad_pin [get_pins $name/A] $pad_cell]]]
        }
    }

    set cells [clock_cells_below [[$tap findITerm Y] getNet]]
    foreach kind {ICG BUF} {
        set make {}
        set undo {}
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {![string match $kind* $master]} continue
            set faster [faster_master $inst]
            if {$faster eq ""} continue
            lappend make [list swap_master $inst $faster]
            lappend undo [list swap_master $inst $master]
        }
        if {[llength $make]} {
            lappend moves [list $kind $make $undo]
        }
    }
    return $moves
}

# A delay buffer out again. remove_buffers with no match strips every
# buffer, the clock tree too, so the name must match one cell. Returns
# whether the buffer is gone.
proc remove_pad {name} {
    set pad [get_cells -quiet $name]
    if {[llength $pad] != 1} {
        utl::error FLW 987 "Delay buffer $name not found."
    }
    unset_dont_touch $pad
    remove_buffers $pad
    expr {[[ord::get_db_block] findInst $name] eq "NULL"}
}

proc run_commands {commands} {
    foreach command $commands {
        {*}$command
    }
}

# Each tap whose port registers lie more than PORT_SPREAD from the mean is
# brought toward it, the farthest first. An early tap takes one more delay
# buffer at its input at a time, while its latest flop stays before the end
# of the window. With late among the sides, a late tap is brought forward by
# the moves above, while its earliest flop stays inside the window; once no
# move is left for it, the earliest tap is delayed instead, which moves the
# mean toward the late one. retime is run after each move.
#
# A buffer delays a tap about twice as much at the slow corner as at the
# fast one, so a move can overshoot. A move that leaves the tap's worst
# offset, early or late, no smaller than before is taken back, and with both
# sides also one that raises the largest offset of any tap. A tap that no
# move helps is done, and the done taps are left in ::port_taps_settled.
proc balance_port_registers {stage taps latest retime {sides {early}}} {
    set pad_cell BUFx2_ASAP7_75t_L
    set window_start [expr {$latest - $::env(CLOCK_SPREAD)}]
    set groups [port_groups $taps]
    set settled [expr {[info exists ::port_taps_settled] ? $::port_taps_settled : {}}]
    set spent [dict create]
    set counts [dict create pads 0 removed 0 faster 0 mean 0]
    for {set step 0} {$step < 100} {incr step} {
        lassign [port_spread $groups] slow fast count spreads

        # the farthest tap, and the earliest as a way to move the mean
        set worst ""
        set earliest ""
        foreach group $groups spread $spreads {
            lassign $group name own pins
            lassign $spread early late
            if {$earliest eq "" || $early > $earliest_early} {
                set earliest $name
                set earliest_early $early
                set earliest_pins $pins
            }
            if {$name in $settled} continue
            if {$early > $::env(PORT_SPREAD)} {
                set side early
                set offset $early
            } elseif {"late" in $sides && $late > $::env(PORT_SPREAD)} {
                set side late
                set offset $late
            } else {
                continue
            }
            if {$worst eq "" || $offset > $worst_offset} {
                set worst $name
                set worst_offset $offset
                set worst_side $side
                set worst_pins $pins
            }
        }
        if {$worst eq ""} break

        set move ""
        if {$worst_side eq "early"} {
            if {[latest_arrival $worst_pins] < $latest} {
                set move [list pads $worst]
            }
        } else {
            foreach candidate [earlier_moves $worst $pad_cell] {
                if {[lindex $candidate 0] ni [expr {[dict exists $spent $worst] ? [dict get $spent $worst] : {}}]} {
                    set move $candidate
                    break
                }
            }
            if {$move eq "" && $earliest ne $worst && $earliest_early > 0 && [latest_arrival $earliest_pins] < $latest} {
                set move [list mean $earliest]
            }
        }
        if {$move eq ""} {
            lappend settled $worst
            continue
        }

        lassign [port_offsets $groups $worst] largest before
        lassign $move kind make undo
        if {$kind in {pads mean}} {
            set buffer [pad_pin [get_pins $make/A] $pad_cell]
            set undo [list [list remove_pad [get_full_name $buffer]]]
        } elseif {$kind eq "pad"} {
            if {![remove_pad [lindex $make 0 1]]} {
                utl::warn FLW 990 "Delay buffer [lindex $make 0 1] ahead of $worst stays."
                dict lappend spent $worst $kind
                continue
            }
        } else {
            run_commands $make
        }
        {*}$retime
        lassign [port_offsets $groups $worst] largest_after after
        set kept [expr {$after < $before}]
        if {"late" in $sides && $largest_after > $largest} {
            set kept 0
        }
        if {$worst_side eq "late" && [earliest_arrival $worst_pins] < $window_start} {
            set kept 0
        }
        if {$kept} {
            dict incr counts [dict get {pads pads mean mean pad removed ICG faster BUF faster} $kind]
            continue
        }
        run_commands $undo
        {*}$retime
        if {$kind in {pads mean}} {
            lappend settled $worst
        } else {
            dict lappend spent $worst $kind
        }
    }
    set ::port_taps_settled $settled

    lassign [port_spread $groups] slow fast count spreads
    utl::info FLW 984 [format "%s: %d port registers on %d taps, mean %.1f ps late at the slow corner and %.1f ps early at the fast one; %d delay buffers added, %d taken out, %d moves to faster cells, %d buffers that move the mean." \
        $stage $count [llength $groups] $slow $fast [dict get $counts pads] [dict get $counts removed] \
        [dict get $counts faster] [dict get $counts mean]]
    foreach group $groups spread $spreads {
        lassign $group name own
        lassign $spread early late
        utl::info FLW 985 [format "%s: tap %s, %d port registers, from %.1f ps before to %.1f ps after the mean." \
            $stage $name [llength $own] $early $late]
    }
}

# The window at the fast corner. Delay buffers lose about half their delay
# from the slow to the fast corner and the plan's lines a sixth, so the taps
# that reach the window through long BUFx2 chains come early there, and the
# flops that the slow corner keeps within CLOCK_SPREAD spread wider at the
# fast one. The times are early arrivals at the fast corner, the latest of the
# top's own flops ends the window, and it starts FAST_CLOCK_SPREAD (ps)
# before that. Returns the start.
proc fast_window_start {taps} {
    set latest 0.0
    foreach tap $taps {
        foreach pin [lindex $tap 1] {
            set latest [expr {max($latest, [get_property $pin arrival_min_rise])}]
        }
    }
    expr {$latest - $::env(FAST_CLOCK_SPREAD)}
}

proc fast_earliest {pins} {
    set first 1e30
    foreach pin $pins {
        set first [expr {min($first, [get_property $pin arrival_min_rise])}]
    }
    return $first
}

# The taps whose earliest flop comes before the fast window, each with how
# far, the earliest first
proc early_fast_taps {taps} {
    set start [fast_window_start $taps]
    set early {}
    foreach tap $taps {
        lassign $tap name pins
        set offset [expr {$start - [fast_earliest $pins]}]
        if {$offset > 0} {
            lappend early [list $name $offset]
        }
    }
    lsort -real -decreasing -index 1 $early
}

# Each tap that comes before the fast window takes one more delay buffer at
# its input at a time, the earliest first, while its latest flop at the slow
# corner stays before the end of the slow window (latest). A buffer that
# breaks that bound or does not bring the tap's earliest flop later is taken
# out again, and the tap is done. The done taps are left in
# ::fast_taps_settled.
proc balance_fast_window {stage taps latest retime} {
    set pad_cell BUFx2_ASAP7_75t_L
    set settled [expr {[info exists ::fast_taps_settled] ? $::fast_taps_settled : {}}]
    set added 0
    for {set step 0} {$step < 100} {incr step} {
        set tap ""
        foreach entry [early_fast_taps $taps] {
            if {[lindex $entry 0] ni $settled} {
                set tap [lindex $entry 0]
                break
            }
        }
        if {$tap eq ""} break
        set pins [lindex [lsearch -inline -index 0 $taps $tap] 1]
        if {[latest_arrival $pins] >= $latest} {
            lappend settled $tap
            continue
        }
        set before [fast_earliest $pins]
        set buffer [pad_pin [get_pins $tap/A] $pad_cell]
        {*}$retime
        if {[latest_arrival $pins] > $latest || [fast_earliest $pins] <= $before} {
            remove_pad [get_full_name $buffer]
            {*}$retime
            lappend settled $tap
            continue
        }
        incr added
    }
    set ::fast_taps_settled $settled
    utl::info FLW 991 [format "%s: %d delay buffers for the fast window, which starts at %.1f ps; %d taps still before it." \
        $stage $added [fast_window_start $taps] [llength [early_fast_taps $taps]]]
}
