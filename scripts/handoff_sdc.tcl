# Standalone constraints of one level, mode and corner for the hand-off

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_SDC
              HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT HANDOFF_SLACKS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

# design and parasitics
# The LEFs make the SRAMs and partitions blocks of the database, which the
# mean arrival leaves out as sign-off does. Sign-off's run keeps its own
# copies of the kit's Liberty files that it changes, under their full paths,
# and those are read in place of the kit's.
proc unique {items} {
    set seen {}
    foreach item $items {
        if {$item ni $seen} {
            lappend seen $item
        }
    }
    return $seen
}
if {[catch {
    foreach lef [unique $::env(HANDOFF_LEFS)] {
        read_lef $lef
    }
    foreach lib [unique $::env(HANDOFF_LIBS)] {
        set copy $::env(HANDOFF_LIBERTY)[file normalize $lib]
        read_liberty [expr {[file exists $copy] ? $copy : $lib}]
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    read_spef $::env(HANDOFF_SPEF)
} message]} {
    fail "cannot read the design: $message"
}

# Recorders around the commands whose words the standalone file replaces.
# Each keeps the caller's file and command text, so the writer below can find
# the command in the file. The project's files run no loops, so each command
# runs once, in the order of the text.
set events {}

proc caller_file {frame} {
    if {[dict get $frame type] ne "source"} {
        fail "cannot place the command [dict get $frame cmd]"
    }
    return [file normalize [dict get $frame file]]
}

proc record {frame kind args} {
    lappend ::events [list [caller_file $frame] [dict get $frame cmd] $kind {*}$args]
}

proc wrap_arrival {} {
    if {[info commands ::at_mean_arrival] eq "" || [info commands ::handoff_at_mean_arrival] ne ""} return
    rename ::at_mean_arrival ::handoff_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set words [::handoff_at_mean_arrival $clock]
        record [info frame -1] arrival $words
        return $words
    }
}

rename ::source ::handoff_source
proc ::source {args} {
    set target [file normalize [lindex $args end]]
    record [info frame -1] source $target [llength [all_clocks]]
    if {[info commands ::handoff_at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        rename ::handoff_at_mean_arrival ::at_mean_arrival
    }
    set result [uplevel 1 [list ::handoff_source {*}$args]]
    wrap_arrival
    return $result
}

# A port delay with a reference pin is kept with its flags, clock and budget.
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set clock ""
        set reference ""
        set values {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock { set clock [get_name [get_clocks [lindex $args [incr index]]]] }
                -reference_pin { set reference [lindex $args [incr index]] }
                -rise - -fall - -max - -min - -add_delay - -source_latency_included - -network_latency_included {
                    lappend flags $word
                }
                -clock_fall { fail "COMMAND: -clock_fall with a reference pin is not resolved" }
                default { lappend values $word }
            }
        }
        if {$reference ne ""} {
            record [info frame -1] COMMAND $flags $clock $reference [lindex $values 0]
        }
        uplevel 1 [list ::handoff_COMMAND {*}$args]
    }]
}

# Constraints, read the way sign-off reads them: the file is sourced once
# the tree counts as built, and the parasitics are read again after it, so
# that the loads it sets reach the nets' reduced models.
set ::clock_tree_built 1
if {[catch { uplevel #0 [list ::handoff_source $sdc] } message]} {
    fail "cannot read $sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set clocks_read [llength [all_clocks]]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

foreach command {source set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::handoff_$command ::$command
}

# Clock arrival at a reference register, early and late, as the port delays
# count from it: inputs launch at the late arrival for setup and the early
# one for hold, and outputs are required by them alike.
proc reference_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp "$head\(-?\[0-9.\]+\):(-?\[0-9.\]+)" $text -> early late]} {
        fail "$clock reaches no rising edge at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc ps {value} {
    return [format %.3f $value]
}

# the last word of a command's text, with brackets and braces kept whole
proc last_word {text} {
    set depth 0
    set start 0
    set quoted 0
    set length [string length $text]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\\"} {
            if {[string index $text $index+1] eq "\n" && !$depth && !$quoted} {
                set start [expr {$index + 2}]
            }
            incr index
        } elseif {$char in {\[ \{}} {
            incr depth
        } elseif {$char in {\] \}}} {
            incr depth -1
        } elseif {$char eq "\"" && !$depth} {
            set quoted [expr {!$quoted}]
        } elseif {[string is space $char] && !$depth && !$quoted} {
            set start [expr {$index + 1}]
        }
    }
    return [string trim [string range $text $start end]]
}

proc resolved {event indent} {
    lassign $event file text command flags clock reference delay
    lassign [reference_arrival $clock $reference] early late
    set sides [lsearch -all -inline -regexp $flags {^-m(ax|in)$}]
    set others [lsearch -all -inline -not -regexp $flags {^-m(ax|in)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set lines {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend lines [join [list $command -clock $clock $side {*}$others [ps $value] [last_word $text]]]
    }
    return [join $lines "\n$indent"]
}

# The first match of a command at the start of a line, from a position on
proc find_command {text command from} {
    while {[set at [string first $command $text $from]] >= 0} {
        set line [string range $text [expr {[string last "\n" $text $at] + 1}] $at-1]
        if {[string trim $line] eq ""} {
            return $at
        }
        set from [expr {$at + 1}]
    }
    return -1
}

# One file of the project with its commands resolved and the files it sources
# in its place.
proc expand {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set out ""
    set position 0
    foreach event $::events {
        lassign $event where command kind
        if {$where ne $file} continue
        if {$kind eq "arrival"} {
            set call [string first $command $text $position]
            if {$call < 0} {
                fail "$file: cannot find '$command'"
            }
            set begin [expr {[string last "\n" $text $call] + 1}]
            set end [string first "\n" $text $call]
            set line [string range $text $begin $end-1]
            if {![regexp {^\s*set\s+\S+\s+\[at_mean_arrival\s+[^\]]+\]\s*$} $line]} {
                fail "$file: at_mean_arrival is used outside 'set NAME \[at_mean_arrival CLOCK\]'"
            }
            set words [lindex $event 3]
            set clock [lindex $words 1]
            if {[llength $words] < 4} {
                fail "$file: $clock has no reference register"
            }
            set pin [lindex $words 3]
            lassign [reference_arrival $clock $pin] early late
            append out [string range $text $position $begin-1]
            append out "# The budgets of $clock count from [get_full_name $pin],\n"
            append out "# which the clock reaches [ps $early] ps (early) to [ps $late] ps (late) after its port."
            set position $end
            continue
        }
        set at [find_command $text $command $position]
        if {$at < 0} {
            fail "$file: cannot find '$command'"
        }
        set indent [string range $text [expr {[string last "\n" $text $at] + 1}] $at-1]
        append out [string range $text $position $at-1]
        if {$kind eq "source"} {
            set target [lindex $event 3]
            if {[string match /opt/signoff/* $target]} {
                if {[lindex $event 4] != $::clocks_read} {
                    fail "$file: a clock is created after the sign-off procs are read"
                }
                append out "# The port delays below hold the clock latency of the routed tree, so the\n"
                append out "# clocks must be propagated.\n"
                append out "set_propagated_clock \[all_clocks\]"
            } else {
                append out [string trimright [expand $target] "\n"]
            }
        } else {
            append out [resolved $event $indent]
        }
        set position [expr {$at + [string length $command]}]
    }
    append out [string range $text $position end]
    return $out
}

set names {func {functional mode} shift {scan shift mode}}
set corners {SS {slow corner (SS)} TT {typical corner (TT)} FF {fast corner (FF)}}
set mode [expr {[dict exists $names $::env(HANDOFF_MODE)] ? [dict get $names $::env(HANDOFF_MODE)] : "mode $::env(HANDOFF_MODE)"}]
set label [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : "corner $corner"}]
set body [expand [file normalize $sdc]]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# $top, $mode at the $label, for the routed netlist with its $corner parasitics"
puts $channel "# Generated by [info script] from $sdc. Every port delay counts from the"
puts $channel "# clock edge at the clock's port and holds the routed tree's latency at this corner.\n"
puts -nonewline $channel $body
close $channel
puts "wrote $::env(HANDOFF_OUT)"

# Worst setup and hold slack of the paths from each input and to each
# output, and over the whole level, for the check of the standalone file.
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
set channel [open $::env(HANDOFF_SLACKS) w]
puts $channel "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $channel "$name\t[get_property $port direction]\t$setup\t$hold"
}
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
regexp {(-?[0-9.]+)\s*$} [string trim $setup] -> setup
regexp {(-?[0-9.]+)\s*$} [string trim $hold] -> hold
puts $channel "*\tall\t$setup\t$hold"
close $channel
puts "wrote $::env(HANDOFF_SLACKS)"
