# Insertion delay, skew and SLVT share of a routed level at one corner

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {TARGET_LIBS TARGET_SPEF TARGET_SDC TARGET_CLOCK TARGET_CORNER
              MAX_INSERTION_PS MAX_SKEW_PS MAX_SLVT_PCT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(TARGET_CORNER)

# design
if {[catch {
    foreach lib $::env(TARGET_LIBS) {
        read_liberty $lib
    }
    if {[info exists ::env(TARGET_DEF)]} {
        foreach lef $::env(TARGET_LEFS) {
            read_lef $lef
        }
        read_def $::env(TARGET_DEF)
    } else {
        foreach netlist $::env(TARGET_NETLISTS) {
            read_verilog $netlist
        }
        link_design $::env(TARGET_TOP)
    }
    read_sdc $::env(TARGET_SDC)
    set_propagated_clock [all_clocks]
    foreach {path spef} $::env(TARGET_SPEF) {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
} message]} {
    fail "cannot read the design: $message"
}

# Every driver with a load must have extracted parasitics, or the delays below
# are guesses. Unread inputs and unused adder outputs drive no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
        puts "no parasitics: $name"
    }
}
puts "FIGURE unannotated_drivers_$corner $unannotated"
if {$unannotated > 0} {
    fail "$unannotated drivers have no parasitics at $corner"
}

# Late arrival of each clock's rising edge at a pin, in ps. A register behind
# a clock selection lists every clock that can reach it, and all_registers
# -rise_clock keeps those that the mode's case analysis has cut off, so the
# clock is read from each arrival's tag instead.
proc rising_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# clock sinks
set clock [get_name [get_clocks $::env(TARGET_CLOCK)]]
with_output_to_variable ignored { report_worst_slack -max }
set arrival {}
set kind {}
set other 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set found [rising_arrivals $pin]
    if {[dict exists $found $clock]} {
        set name [get_full_name $pin]
        dict set arrival $name [dict get $found $clock]
        dict set kind $name [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "SRAMs" : "flops"}]
    } elseif {[dict size $found]} {
        incr other
    } else {
        fail "[get_full_name $pin] has no clock arrival"
    }
}
if {![dict size $arrival]} {
    fail "no register is clocked by $clock"
}
if {$other > 0} {
    puts "note: $other register clock pins take another clock in this mode and are not counted"
}

# sinks of the level itself and of its hardened partitions
set groups {}
foreach {name time} $arrival {
    set level [expr {[llength [split $name /]] > 2 ? "partition" : "own"}]
    dict lappend groups "$level [dict get $kind $name]" $time
}
foreach group {{own flops} {own SRAMs} {partition flops} {partition SRAMs}} {
    if {![dict exists $groups $group]} continue
    set times [lsort -real [dict get $groups $group]]
    puts [format "%s: %d, %.1f to %.1f ps" $group [llength $times] [lindex $times 0] [lindex $times end]]
}

# Insertion delay and skew both use the late arrival of the rising edge, so
# the derates widen neither the spread nor the comparison.
set latest_pin ""
set earliest_pin ""
foreach {name time} $arrival {
    if {$latest_pin eq "" || $time > $latest} {
        set latest $time
        set latest_pin $name
    }
    if {$earliest_pin eq "" || $time < $earliest} {
        set earliest $time
        set earliest_pin $name
    }
}
set skew [expr {$latest - $earliest}]
puts "latest: $latest_pin at [format %.1f $latest] ps"
puts "earliest: $earliest_pin at [format %.1f $earliest] ps"
puts "FIGURE clock_sinks [dict size $arrival]"
puts "FIGURE insertion_delay_ps_$corner [format %.1f $latest]"
puts "FIGURE clock_skew_ps_$corner [format %.1f $skew]"

# Insertion inside each hardened partition, counted from the top's buffer
# that drives the partition's clock pin.
set partition_latest_pin ""
if {[info exists ::env(TARGET_PARTITION_PIN)]} {
    if {![info exists ::env(MAX_PARTITION_INSERTION_PS)]} {
        fail "MAX_PARTITION_INSERTION_PS is not set"
    }
    set entries {}
    foreach instance [get_cells *] {
        if {![get_property $instance is_hierarchical]} continue
        set name [get_full_name $instance]
        set net [get_nets -of_objects [get_pins $name/$::env(TARGET_PARTITION_PIN)]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![dict exists [rising_arrivals $driver] $clock]} {
            fail "no single driver with a clock arrival at $name/$::env(TARGET_PARTITION_PIN)"
        }
        dict set entries $name [dict get [rising_arrivals $driver] $clock]
    }
    if {![dict size $entries]} {
        fail "no hierarchical instance for TARGET_PARTITION_PIN"
    }
    set inside {}
    foreach {name time} $arrival {
        set head [lindex [split $name /] 0]
        if {[dict exists $entries $head]} {
            dict lappend inside $head [expr {$time - [dict get $entries $head]}]
        }
    }
    foreach {name delays} $inside {
        set delays [lsort -real $delays]
        puts [format "partition %s: clock pin at %.1f ps, inside %.1f to %.1f ps" $name [dict get $entries $name] \
                  [lindex $delays 0] [lindex $delays end]]
        if {$partition_latest_pin eq "" || [lindex $delays end] > $partition_latest} {
            set partition_latest [lindex $delays end]
            set partition_latest_pin $name
        }
    }
    puts "FIGURE partition_insertion_delay_ps_$corner [format %.1f $partition_latest]"
}

# SLVT share of the standard cells that have a function
set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {$cells == 0} {
    fail "no cells"
}
set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE cells $cells"
puts "FIGURE slvt_cells $slvt"
puts "FIGURE slvt_pct [format %.2f $share]"

# Clock arrival at the registers behind each port group, for chip integration.
# TARGET_INTERFACES holds pairs of a name and a port pattern, inputs and
# outputs apart.
if {[info exists ::env(TARGET_INTERFACES)]} {
    foreach {name pattern} $::env(TARGET_INTERFACES) {
        set ports [get_ports $pattern]
        set inputs [get_ports $pattern -filter "direction == input"]
        if {[llength $inputs]} {
            set ends [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set ends [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1]
        }
        set times {}
        foreach end $ends {
            set pin [expr {[llength $inputs] ? [get_property $end endpoint] : [get_property $end startpoint]}]
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {![llength $clock_pin]} continue
            set found [rising_arrivals $clock_pin]
            if {[dict exists $found $::env(TARGET_CLOCK)]} {
                lappend times [dict get $found $::env(TARGET_CLOCK)]
            }
        }
        if {![llength $times]} {
            fail "no registers behind the ports $pattern"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "interface %s %s: %d registers, clock at %.1f / %.1f / %.1f ps (earliest / mean / latest)" \
            $name $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# limits
set failed 0
if {$latest > $::env(MAX_INSERTION_PS)} {
    puts "FAIL insertion delay [format %.1f $latest] ps at $latest_pin, over $::env(MAX_INSERTION_PS) ps"
    set failed 1
}
if {$partition_latest_pin ne "" && $partition_latest > $::env(MAX_PARTITION_INSERTION_PS)} {
    puts "FAIL insertion delay inside $partition_latest_pin [format %.1f $partition_latest] ps,\
          over $::env(MAX_PARTITION_INSERTION_PS) ps"
    set failed 1
}
if {$skew > $::env(MAX_SKEW_PS)} {
    puts "FAIL skew [format %.1f $skew] ps, over $::env(MAX_SKEW_PS) ps"
    set failed 1
}
if {$share > $::env(MAX_SLVT_PCT)} {
    puts "FAIL SLVT share [format %.2f $share]%, over $::env(MAX_SLVT_PCT)%"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS clock and SLVT targets at $corner"
