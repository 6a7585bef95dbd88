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

# clock sinks
set clock [get_clocks $::env(TARGET_CLOCK)]
set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set every [all_registers -clock_pins]
if {[llength $sinks] == 0} {
    fail "no register is clocked by $::env(TARGET_CLOCK)"
}
set other [expr {[llength $every] - [llength $sinks]}]
if {$other > 0} {
    puts "note: $other register clock pins are not on the rising edge of $::env(TARGET_CLOCK) and are not counted"
}

# Insertion delay and skew both use the late arrival of the rising edge, so
# the derates widen neither the spread nor the comparison.
set latest -1e9
set earliest 1e9
set macros 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        incr macros
    }
}
set skew [expr {$latest - $earliest}]
puts "clock sinks: [llength $sinks], of them $macros SRAMs"
puts "latest: $latest_pin at [format %.1f $latest] ps"
puts "earliest: $earliest_pin at [format %.1f $earliest] ps"
puts "FIGURE clock_sinks [llength $sinks]"
puts "FIGURE insertion_delay_ps_$corner [format %.1f $latest]"
puts "FIGURE clock_skew_ps_$corner [format %.1f $skew]"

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

# limits
set failed 0
if {$latest > $::env(MAX_INSERTION_PS)} {
    puts "FAIL insertion delay [format %.1f $latest] ps at $latest_pin, over $::env(MAX_INSERTION_PS) ps"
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
