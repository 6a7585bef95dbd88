# Figures of one hold check for the hold-buffer maps, in ps

# Both levels' constraints set 8 ps of hold uncertainty on every clock. The
# timer gives no figure for the pessimism it removes, so that is taken as
# what the required time lacks once edge, capture clock, hold time and
# uncertainty are added.
set hold_uncertainty_ps 8.0

# Clock stages from the root down to a register, each a cell output's
# instance and cell (the root is the clock port), from a path's pins listed
# end first
proc clock_stages {pins} {
    set stages {}
    foreach pin [lreverse $pins] {
        if {[$pin is_top_level_port]} {
            lappend stages [list [get_full_name $pin] port]
        } elseif {[get_property $pin direction] eq "output"} {
            set instance [$pin instance]
            lappend stages [list [get_full_name $instance] [get_property $instance ref_name]]
        }
    }
    return $stages
}

proc has_clock_gate {stages} {
    foreach stage $stages {
        if {[string match ICG* [lindex $stage 1]]} {
            return 1
        }
    }
    return 0
}

# Everything is read off a path end before any other query, which can leave
# it stale: a pin's arrival too. hold_figures finishes the figures after.
proc hold_path {end} {
    set points [get_property $end points]
    set target [$end target_clk_path]
    dict create \
        pins [lmap point $points { get_property $point pin }] \
        arrivals [lmap point $points { get_property $point arrival }] \
        path_pins [[$end path] pins] \
        capture_pins [expr {$target eq "NULL" ? {} : [$target pins]}] \
        slack [sta::time_sta_ui [$end slack]] \
        required [sta::time_sta_ui [$end data_required_time]] \
        hold [sta::time_sta_ui [$end margin]] \
        capture [sta::time_sta_ui [$end target_clk_delay]] \
        edge [sta::time_sta_ui [[$end target_clk_edge] time]]
}

# The launch is the clock arrival at the launching register's clock pin; the
# path's first point is its output, one clock-to-output later, and every
# register here launches on the rising edge. A port launches at its input
# delay and shares no clock stage.
proc hold_figures {path prefix} {
    set pins [dict get $path pins]
    set arrivals [dict get $path arrivals]
    set first [lindex $pins 0]
    set path_pins [dict get $path path_pins]
    set launch_pins [lrange $path_pins [lsearch -exact $path_pins $first]+1 end]
    if {[$first is_top_level_port] || ![llength $launch_pins]} {
        set launch [lindex $arrivals 0]
        set launch_stages {}
    } else {
        set launch [get_property [lindex $launch_pins 0] arrival_min_rise]
        set launch_stages [clock_stages $launch_pins]
    }
    set capture_stages [clock_stages [dict get $path capture_pins]]

    # hold cells on the path, each with its delay from its input to the next
    # cell's input, so that a chain's wires between its cells count with it
    set buffers {}
    set buffer_delay 0.0
    set count [llength $pins]
    for {set index 1} {$index + 1 < $count} {incr index} {
        set name [get_full_name [lindex $pins $index]]
        if {[string match "$prefix*/Y" $name]} {
            lappend buffers [file dirname $name]
            set buffer_delay [expr {$buffer_delay + [lindex $arrivals $index+1] - [lindex $arrivals $index-1]}]
        }
    }

    set capture [dict get $path capture]
    set required [dict get $path required]
    set hold [dict get $path hold]
    set common [expr {[dict get $path edge] + $capture + $hold + $::hold_uncertainty_ps - $required}]
    set shared 0
    while {$shared < [llength $launch_stages] && $shared < [llength $capture_stages]
           && [lindex $launch_stages $shared 0] eq [lindex $capture_stages $shared 0]} {
        incr shared
    }
    dict create pins $pins path_start [get_full_name $first] \
        slack [dict get $path slack] required $required hold $hold common $common \
        launch $launch capture $capture arrival [lindex $arrivals end] \
        buffer_delay $buffer_delay buffers $buffers \
        shared $shared launch_depth [llength $launch_stages] capture_depth [llength $capture_stages] \
        branch [expr {$shared ? [lindex $capture_stages $shared-1 0] : "-"}] \
        common_gated [has_clock_gate [lrange $capture_stages 0 $shared-1]] \
        launch_gated [has_clock_gate [lrange $launch_stages $shared end]] \
        capture_gated [has_clock_gate [lrange $capture_stages $shared end]]
}

# The columns that hold_figures gives a table, in order
set hold_columns {path_start slack required hold common launch capture arrival buffer_delay shared launch_depth
                  capture_depth branch common_gated launch_gated capture_gated}

proc hold_row {figures} {
    set row {}
    foreach name $::hold_columns {
        set value [dict get $figures $name]
        lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value]
                           ? [format %.2f $value] : $value}]
    }
    return $row
}
