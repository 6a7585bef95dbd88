# Rounds of repair on extracted parasitics after detailed routing, for both levels

# Each round times the layout with the extraction that sign-off uses, the
# open extractor with the platform's rules (extract.tcl). The router's own
# extraction leaves out the via resistance and reads hold a few ps better.
set ::routed_extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed {def_file spef_file log_file} {
    write_def $def_file
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_SPEF) $spef_file
    exec $::env(EXTRACT_EXE) -no_init -exit $::routed_extract_script >& $log_file
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef_file
    }
}

# Worst setup and hold over the corners
proc routed_slack {} {
    set setup 1e30
    set hold 1e30
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    list $setup $hold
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

proc count_cells {pattern} {
    llength [get_cells -quiet $pattern]
}

# Cells other than fill and decap
proc placed_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

# The rounds. A round that reads setup met, hold at hold_floor or better and
# no broken limit ends the repair. Otherwise the round mends the limits with
# the command mend, pads the ends under hold_margin up to it and repairs
# setup, then routes every net whose pins changed or moved.
#   limits  command that returns the number of broken limits
#   what    what that number counts, for the log
proc repair_routed_rounds {rounds hold_floor hold_margin hold_options limits what mend} {
    set block [ord::get_db_block]
    set def_file $::env(RESULTS_DIR)/5_2_route_repair.def
    set spef_file $::env(RESULTS_DIR)/5_2_route_repair.spef

    # The routing step reads no dont-use list, and its repairs would take
    # the delay cells.
    set_dont_use $::env(DONT_USE_CELLS)

    for {set round 1} {1} {incr round} {
        set start [clock seconds]
        extract_routed $def_file $spef_file $::env(LOG_DIR)/5_2_route_extract_$round.log
        lassign [routed_slack] setup hold
        set broken [{*}$limits]
        set line [format "Round %d: setup %.1f ps, hold %.1f ps, %d %s" $round $setup $hold $broken $what]
        if {$setup >= 0 && $hold >= $hold_floor && $broken == 0} {
            utl::info FLW 980 "$line; met."
            break
        }
        if {$round > $rounds} {
            utl::warn FLW 982 "$line; not met after $rounds rounds."
            break
        }

        # edits, with the fill taken out so that new cells find free sites
        set before [net_pins]
        set cells_before [placed_cells]
        set hold_before [count_cells hold*]
        remove_fillers
        global_route -start_incremental
        if {$broken > 0} {
            {*}$mend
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

        set hold_added [expr {[count_cells hold*] - $hold_before}]
        utl::info FLW 981 [format "%s; %d hold buffers, %d other cells, %d nets routed again, %d s." \
            $line $hold_added [expr {[placed_cells] - $cells_before - $hold_added}] \
            $rewired [expr {[clock seconds] - $start}]]
    }
}
