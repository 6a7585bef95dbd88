# A standalone hand-off SDC read the way a chip team reads it, against the
# project's own constraints as sign-off reads them

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {CHECK_LIBS CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_SPEF CHECK_SDC CHECK_SLACKS CHECK_SIGNOFF
              CHECK_RUN} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set run $::env(CHECK_RUN)
set tolerance 0.1

# Netlist, parasitics, constraints, then the clocks propagated. The Liberty
# is sign-off's, as for the project's figures: its run holds copies of the
# kit's sequential files without the condition on the clock gates' falling
# arc, which with scan_en held high would cost them their rising arc too.
if {[catch {
    foreach lib [lsort -unique $::env(CHECK_LIBS)] {
        set copy $::env(CHECK_LIBERTY)[file normalize $lib]
        read_liberty [expr {[file exists $copy] ? $copy : $lib}]
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
    read_spef $::env(CHECK_SPEF)
} message]} {
    fail "cannot read the design: $message"
}
if {[catch { read_sdc $::env(CHECK_SDC) } message]} {
    fail "cannot read $::env(CHECK_SDC): $message"
}

# The file must stand alone, so nothing of sign-off's installation may be
# in the session once it is read.
foreach command {::at_mean_arrival ::mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        fail "$::env(CHECK_SDC) brings sign-off's [string trimleft $command :] into the session"
    }
}
if {[namespace exists ::clock_arrival]} {
    fail "$::env(CHECK_SDC) brings sign-off's ::clock_arrival into the session"
}

set_propagated_clock [all_clocks]

# the timer's settings of sign-off
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc slack {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return $value
}

# Differences over the tolerance, each as one line, and the largest of all
set misses 0
set largest 0.0
proc compare {what ours theirs} {
    if {$ours eq "INF" || $theirs eq "INF"} {
        if {$ours ne $theirs} {
            puts "MISS $what: $ours ps against $theirs ps"
            incr ::misses
        }
        return
    }
    set difference [expr {abs($ours - $theirs)}]
    set ::largest [expr {max($::largest, $difference)}]
    if {$difference > $::tolerance} {
        puts [format "MISS %s: %.3f ps against %.3f ps" $what $ours $theirs]
        incr ::misses
    }
}

# Each port's worst setup and hold, and the level's, against the figures
# of the project's constraints on the same netlist and parasitics.
set channel [open $::env(CHECK_SLACKS)]
gets $channel
set ports 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name direction setup hold
    if {$name eq "*"} {
        with_output_to_variable text { report_worst_slack -max -digits 3 }
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst_setup
        with_output_to_variable text { report_worst_slack -min -digits 3 }
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst_hold
        compare "worst setup" $worst_setup $setup
        compare "worst hold" $worst_hold $hold
        continue
    }
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "no port $name"
    }
    foreach {check side expected} [list setup max $setup hold min $hold] {
        if {![string is double -strict $expected] || abs($expected) > 1e20} {
            set expected INF
        }
        compare "$direction $name $check" [slack $port $side] $expected
    }
    incr ports
}
close $channel
if {!$ports} {
    fail "no port in $::env(CHECK_SLACKS)"
}
puts "FIGURE handoff_ports_$run $ports"

# Sign-off lists each end's worst path in each path group, so where an end's
# worst path over all groups is another one, the path from the same start is
# looked up in its group.
proc path_slack {start end side} {
    set slack INF
    foreach path [find_timing_paths -to $end -path_delay $side -group_path_count 1000] {
        if {[get_full_name [get_property $path startpoint]] eq $start} {
            set value [get_property $path slack]
            set slack [expr {$slack eq "INF" ? $value : min($slack, $value)}]
        }
    }
    return $slack
}

# Sign-off's own slack at each end of a path that starts or ends at a port
# (its table is in ns).
set channel [open $::env(CHECK_SIGNOFF)]
set paths 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side check - value end start
    if {[string first / $start] >= 0 && [string first / $end] >= 0} continue
    set object [expr {[string first / $end] >= 0 ? [get_pins -quiet $end] : [get_ports -quiet $end]}]
    if {![llength $object]} {
        fail "no end $end of sign-off's path from $start"
    }
    set theirs [expr {1000 * $value}]
    set ours [slack $object $side]
    if {$ours eq "INF" || abs($ours - $theirs) > $tolerance} {
        set ours [path_slack $start $object $side]
    }
    compare "sign-off's $check path $start -> $end" $ours $theirs
    incr paths
}
close $channel
if {!$paths} {
    fail "no port path in $::env(CHECK_SIGNOFF)"
}
puts "FIGURE handoff_signoff_paths_$run $paths"
puts [format "FIGURE handoff_largest_difference_ps_%s %.3f" $run $largest]

if {$misses} {
    fail "$misses port slacks of $::env(CHECK_SDC) differ by more than $tolerance ps"
}
puts "PASS $::env(CHECK_SDC) gives the port slacks of the project's constraints and of sign-off"
