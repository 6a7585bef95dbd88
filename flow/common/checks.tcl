# Flow checks that stop a run: constraints, macros and supplies

# Reads the SDC again with every object query made strict, so a name that
# matches nothing stops the run instead of leaving a warning in the log. Each
# pattern of a list must match on its own.
proc check_constraint_names {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options [lrange $args 0 end-1]
            if {[llength $args] && [lindex $options end] ni {-filter -of_objects -hsc}} {
                foreach pattern [lindex $args end] {
                    if {![llength [::loose_QUERY {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            set found [::loose_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        utl::error FLW 901 "Constraint in $sdc_file: $message"
    }
}

proc check_timed_endpoints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock]} {
        utl::error FLW 902 "Unconstrained endpoints or ports, listed above."
    }
}

# Every macro lies inside the core, on the manufacturing grid, apart from the
# others by its halo, and in an orientation whose pins face the core.
proc check_macros {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            utl::error FLW 903 "Macro $name is not placed."
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 904 "Macro $name leaves the core."
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::error FLW 905 "Macro $name is off the manufacturing grid."
        }
        if {[$inst getOrient] ni {R0 MY}} {
            utl::error FLW 906 "Macro $name has orientation [$inst getOrient]; only R0 and MY keep its pins on M4 tracks."
        }
    }
    set gap [ord::microns_to_dbu $halo]
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMax] + $gap > [$b xMin] && [$b xMax] + $gap > [$a xMin] &&
                [$a yMax] + $gap > [$b yMin] && [$b yMax] + $gap > [$a yMin]} {
                utl::error FLW 907 "Macros [$first getName] and [$second getName] are closer than their halo."
            }
        }
    }
    return [llength $macros]
}

# Every supply pin is on its net, and each net reaches every instance from its pins.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 908 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 909 "$open supply pins are unconnected."
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set report [file join $::env(REPORTS_DIR) grid_[$net getName].rpt]
        check_power_grid -net [$net getName] -error_file $report
        if {[file exists $report] && [file size $report] > 0} {
            utl::error FLW 910 "Supply net [$net getName] is not connected everywhere, see $report."
        }
    }
}
