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
    set pair_pins [get_pins -of_objects [get_cells -filter "ref_name == dtuq_pair" *] -filter "name == clk"]
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        lappend taps [list [$inst getName] [clock_pins_below [[$inst findITerm Y] getNet]]]
    }

    set latest 0.0
    foreach pin $pair_pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $internal_late)}]
    }
    foreach tap $taps {
        lassign $tap name pins
        set arrival [mean_arrival $pins]
        set latest [expr {max($latest, $arrival)}]
        utl::info FLW 973 [format "%s: tap %s, %d registers, mean %.1f ps before delay." \
            $stage $name [llength $pins] $arrival]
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
