# Flat timing of a level with its hardened partitions, one mode at one corner

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_TOP_TREE
              FLAT_TOP_ESTIMATED} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set run "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
set tree $::env(FLAT_TOP_TREE)
set estimated $::env(FLAT_TOP_ESTIMATED)
if {$estimated} {
    puts "note: the top's parasitics are estimated from its placement"
}

# design and parasitics, the top's first and then each partition's under its instance
if {[catch {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(FLAT_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(FLAT_TOP)
    foreach {path spef} $::env(FLAT_SPEF) {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
} message]} {
    fail "cannot read the design: $message"
}

# Drivers with loads but no parasitics. Unread inputs and unused adder
# outputs drive no net and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
puts "FIGURE flat_unannotated_drivers_$run $unannotated"
if {$unannotated && !$estimated} {
    fail "$unannotated drivers have no parasitics"
}

# The port budgets count from the mean arrival at the registers once the top
# has its tree, so the constraints are read after the parasitics.
set ::clock_tree_built $tree
foreach sdc $::env(FLAT_SDC) {
    if {[catch { read_sdc $sdc } message]} {
        fail "cannot read $sdc: $message"
    }
}

# Before the top has its tree, its clock nets are single nets to thousands of
# pins, so its clocks stay ideal. Each partition then gets a propagated clock
# of its own at its root buffer, with the same period and uncertainty, which
# times its tree and every path across its edge against the ideal top. The
# root buffer gets the 30 ps edge that the partition's own constraints give
# it, in place of the slew of the top's unbuffered net.
if {$tree} {
    set_propagated_clock [all_clocks]
} else {
    puts "note: the top has no clock tree; its clocks are ideal up to the partition clock pins"
    set partition_clocks {}
    foreach clock [all_clocks] {
        set source [lindex [get_property $clock sources] 0]
        set net [get_nets [get_full_name $source]]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [$pin instance]
            if {![get_property $instance is_hierarchical]} continue
            set leaves [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
            set name [get_name $clock]_[get_full_name $instance]
            create_clock -name $name -period [get_property $clock period] $leaves
            set_assigned_transition 30 $leaves
            lappend partition_clocks $name
        }
    }
    if {![llength $partition_clocks]} {
        fail "no partition clock pin found"
    }
    set_propagated_clock [get_clocks $partition_clocks]
    set_clock_uncertainty -setup 30 [get_clocks $partition_clocks]
    set_clock_uncertainty -hold 8 [get_clocks $partition_clocks]
    puts "partition clocks: [llength $partition_clocks]"
}

# slack
foreach {name command} {
    setup_wns {report_worst_slack -max -digits 1}
    setup_tns {report_tns -max -digits 1}
    hold_wns {report_worst_slack -min -digits 1}
    hold_tns {report_tns -min -digits 1}
} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        fail "no figure from $command"
    }
    set slack($name) $value
    puts "FIGURE flat_${name}_ps_$run $value"
}

# One line for each of the worst paths: its data delay and how much of it is
# wire, and the clock latencies at both ends. The report lists the input pins,
# so a line without fanout and load is the net's share.
proc summarize {check text count} {
    set paths [lrange [regexp -all -inline {Startpoint: .*?slack \([A-Z]+\)} $text] 0 $count-1]
    foreach path $paths {
        regexp {Startpoint: (\S+)} $path -> start
        regexp {Endpoint: (\S+)} $path -> end
        regexp {(-?[0-9.]+)\s+slack} $path -> slack
        set section launch
        set edges {0.0}
        set latency(launch) ""
        set latency(capture) ""
        set wire 0.0
        set crpr 0.0
        set previous 0.0
        foreach line [split $path \n] {
            if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
                if {$section eq "launch"} {
                    set edges [list $time]
                } else {
                    lappend edges $time
                }
            } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
                set latency(launch) [expr {$previous - [lindex $edges 0]}]
                set section data
            } elseif {$section eq "data" && [regexp {(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
                set section capture
            } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr]} {
            } elseif {[regexp {^((?:\s*-?[0-9.]+)+)\s+[\^v]\s+(\S+)} $line -> numbers pin]} {
                set numbers [regexp -all -inline {\S+} $numbers]
                set delay [lindex $numbers end-1]
                set previous [lindex $numbers end]
                if {$section eq "launch" && [string first $start/ $pin] == 0} {
                    set latency(launch) [expr {$previous - [lindex $edges 0]}]
                    set section data
                } elseif {$section eq "data" && [llength $numbers] == 3} {
                    set wire [expr {$wire + $delay}]
                } elseif {$section eq "capture" && $latency(capture) eq "" && [string first $end/ $pin] == 0} {
                    set latency(capture) [expr {$previous - [lindex $edges end]}]
                }
            }
        }
        if {$latency(launch) eq "" || ![info exists arrival]} {
            puts "PATH $check $slack ps: $start -> $end"
            continue
        }
        set data [expr {$arrival - [lindex $edges 0] - $latency(launch)}]
        set line [format "PATH %s %s ps: %s -> %s, data %.1f ps of which wires %.1f ps, launch %.1f ps" \
                      $check $slack $start $end $data $wire $latency(launch)]
        if {$latency(capture) ne ""} {
            append line [format ", capture %.1f ps, skew %.1f ps, pessimism removed %.1f ps" $latency(capture) \
                             [expr {$latency(capture) - $latency(launch)}] $crpr]
        }
        puts $line
        unset arrival
    }
}

foreach {check min_max} {setup max hold min} {
    set command [list report_checks -path_delay $min_max -group_path_count 3 -sort_by_slack \
                     -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1]
    if {[catch { with_output_to_variable text $command } message] || $text eq ""} {
        fail "no $check paths: $message"
    }
    summarize $check $text 3
    puts $text
}

if {$slack(setup_wns) < 0 || $slack(hold_wns) < 0} {
    fail "negative slack in $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"
}
puts "PASS flat timing, $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"
