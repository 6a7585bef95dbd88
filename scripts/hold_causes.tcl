# Hold buffers of a routed partition by the end they pad, with the figures of its hold path

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {CAUSE_LIBS CAUSE_NETLIST CAUSE_TOP CAUSE_SPEF CAUSE_SDC CAUSE_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set prefix [expr {[info exists ::env(CAUSE_PREFIX)] ? $::env(CAUSE_PREFIX) : "hold"}]
source [file join [file dirname [file normalize [info script]]] hold_path.tcl]

# design
if {[catch {
    foreach lib $::env(CAUSE_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CAUSE_NETLIST)
    link_design $::env(CAUSE_TOP)
    read_spef $::env(CAUSE_SPEF)
} message]} {
    fail "cannot read the design: $message"
}
set ::clock_tree_built 1
if {[catch { read_sdc $::env(CAUSE_SDC) } message]} {
    fail "cannot read $::env(CAUSE_SDC): $message"
}
set_propagated_clock [all_clocks]

proc ref {inst} {
    get_property $inst ref_name
}

proc is_hold {inst} {
    string match "$::prefix*" [get_name $inst]
}

proc driver_pin {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

proc load_pins {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# the one output and first input of a buffer or inverter
proc output_net {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            return [get_nets -quiet -of_objects $pin]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input"} {
            return [get_nets -quiet -of_objects $pin]
        }
    }
    return ""
}

# Where a hold chain's input comes from: a flop's QN, possibly through
# buffers and inverters, a port, or other logic.
proc start_kind {net} {
    set through ""
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [get_ports -quiet -of_objects $net]] && [driver_pin $net] eq ""} {
            return [list port$through [get_name [get_ports -of_objects $net]]]
        }
        set pin [driver_pin $net]
        if {$pin eq ""} {
            return [list none ""]
        }
        set inst [get_cells -of_objects $pin]
        set master [ref $inst]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [list flop$through [get_full_name $inst]]
        }
        if {[string match fakeram* $master]} {
            return [list sram$through [get_full_name $inst]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            if {![is_hold $inst]} {
                append through [expr {[string match INV* $master] ? "_inv" : "_buf"}]
            }
            set net [input_net $inst]
            continue
        }
        return [list logic$through [get_full_name $inst]]
    }
    return [list deep ""]
}

# The timing ends behind a pin, past buffers and inverters, each with the
# cells passed on the way
proc timing_ends {pin through} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return [list [list $pin $through]]
    }
    set inst [get_cells -of_objects $pin]
    set master [ref $inst]
    if {![regexp {^(BUF|INV)} $master] || [string length $through] > 40} {
        return [list [list $pin $through]]
    }
    append through [expr {[string match INV* $master] ? "_inv" : "_buf"}]
    set ends {}
    set net [output_net $inst]
    foreach load [load_pins $net] {
        lappend ends {*}[timing_ends $load $through]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend ends [list $port $through]
    }
    return $ends
}

# every hold cell whose input is not driven by another hold cell heads a tree
set heads {}
set hold_cells [get_cells -quiet $prefix*]
foreach cell $hold_cells {
    set pin [driver_pin [input_net $cell]]
    if {$pin ne "" && [is_hold [get_cells -of_objects $pin]]} continue
    lappend heads $cell
}
puts "hold cells: [llength $hold_cells], trees: [llength $heads]"

set out [open $::env(CAUSE_OUT) w]
puts $out [join [concat {head buffers bufx4 end end_cell class start_kind start path_buffers} $hold_columns] \t]
foreach head $heads {
    # the hold tree and the pins it feeds
    set count 0
    set strong 0
    set ends {}
    set todo [list $head]
    while {[llength $todo]} {
        set todo [lassign $todo cell]
        incr count
        if {[string match BUFx4* [ref $cell]]} {
            incr strong
        }
        foreach load [load_pins [output_net $cell]] {
            set inst [get_cells -of_objects $load]
            if {[is_hold $inst]} {
                lappend todo $inst
            } else {
                lappend ends $load
            }
        }
        foreach port [get_ports -quiet -of_objects [output_net $cell]] {
            lappend ends $port
        }
    }
    lassign [start_kind [input_net $head]] kind start

    # Past buffers and inverters to the timing ends
    set finals {}
    foreach end $ends {
        lappend finals {*}[timing_ends $end ""]
    }

    set rows {}
    foreach item $finals {
        lassign $item end through
        set end_name [get_full_name $end]
        set end_cell ""
        set class output
        if {[llength [get_ports -quiet $end_name]] == 0} {
            set inst [get_cells -of_objects $end]
            set end_cell [ref $inst]
            set pin_name [get_property $end lib_pin_name]
            if {[string match fakeram* $end_cell]} {
                set class sram$through
            } elseif {[string match SDF* $end_cell] && $pin_name eq "SI"} {
                set class si$through
            } elseif {[string match SDF* $end_cell] && $pin_name eq "D"} {
                set class d$through
            } else {
                # through logic: the end of the earliest path through this pin
                set path_end [lindex [find_timing_paths -through $end -path_delay min -group_path_count 1] 0]
                set class "logic$through"
                if {$path_end ne ""} {
                    set end [$path_end pin]
                    set end_name [get_full_name $end]
                    if {[llength [get_ports -quiet $end_name]]} {
                        append class _output
                    } else {
                        set end_cell [ref [get_cells -of_objects $end]]
                        set pin_name [get_property $end lib_pin_name]
                        append class _[expr {[string match fakeram* $end_cell] ? "sram" : [string tolower $pin_name]}]
                    }
                }
            }
        }
        # the end's worst path through this tree
        set figures [lrepeat [llength $hold_columns] ""]
        set on_path ""
        set path_end [lindex [find_timing_paths -through [get_pins [get_full_name $head]/A] -to $end \
                                  -path_delay min -group_path_count 1] 0]
        if {$path_end ne "" && ([$path_end is_check] || [$path_end is_output_delay])} {
            set path [hold_figures [hold_path $path_end] $prefix]
            set figures [hold_row $path]
            set on_path [llength [dict get $path buffers]]
        }
        lappend rows [concat [list [get_full_name $head] $end_name $end_cell $class $kind $start $on_path] $figures]
    }

    # The tree's buffers go to its end with the least slack.
    set column [expr {7 + [lsearch -exact $hold_columns slack]}]
    set worst 0
    for {set i 1} {$i < [llength $rows]} {incr i} {
        set slack [lindex $rows $i $column]
        set least [lindex $rows $worst $column]
        if {$slack ne "" && ($least eq "" || $slack < $least)} {
            set worst $i
        }
    }
    for {set i 0} {$i < [llength $rows]} {incr i} {
        set row [lindex $rows $i]
        set buffers [expr {$i == $worst ? $count : 0}]
        set bufx4 [expr {$i == $worst ? $strong : 0}]
        puts $out [join [linsert $row 1 $buffers $bufx4] \t]
    }
}
close $out
puts "wrote $::env(CAUSE_OUT)"
