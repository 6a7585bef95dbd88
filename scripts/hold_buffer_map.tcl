# Hold buffers of a routed top by interface, with the clock arrivals they cover

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {MAP_LIBS MAP_NETLISTS MAP_TOP MAP_SPEF MAP_SDC MAP_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(MAP_CORNER)
set prefix [expr {[info exists ::env(MAP_PREFIX)] ? $::env(MAP_PREFIX) : "hold"}]

# design
if {[catch {
    foreach lib $::env(MAP_LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(MAP_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(MAP_TOP)
    foreach {path spef} $::env(MAP_SPEF) {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
} message]} {
    fail "cannot read the design: $message"
}
set ::clock_tree_built 1
if {[catch { read_sdc $::env(MAP_SDC) } message]} {
    fail "cannot read $::env(MAP_SDC): $message"
}
set_propagated_clock [all_clocks]

# Interface of a hold path, from its start, its end and the partition port
# that it crosses, if any
proc interface {start end port direction} {
    set text "$start $end $port"
    if {[regexp {/S[IE]$} $end] || [regexp {scan_} $text]} {
        return scan
    }
    if {[regexp {/tone_} $port]} {
        return "tones, partition side"
    }
    if {$direction eq "in" && [regexp {/(ret_|req_grant|out_grant)} $port]} {
        return "buses into partitions"
    }
    if {$direction eq "out" && [regexp {/(req_|out_|ret_credit)} $port]} {
        return "buses out of partitions"
    }
    if {[regexp {rst_n|reset} $text]} {
        return "reset fan-out"
    }
    if {[regexp {/(stat_|olr_|sw_)|u_olr_slice|u_apb|u_status|u_top_regs|^olr_|^apb_} $text]} {
        return "status, OLR, APB"
    }
    if {[regexp {^tone_} $start]} {
        return "tone ports to south band"
    }
    if {[regexp {^rs_ret_} $start]} {
        return "return ports to north band"
    }
    return "top to top"
}

# The partition port on the net of a top-level pin
proc partition_port {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[regexp {^u_pair\d/[^/]+$} [get_full_name $other]]} {
            return [get_full_name $other]
        }
    }
    return ""
}

proc mean {values} {
    expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Worst hold path of every end behind a hold buffer. Each buffer counts once,
# for the first path that passes it; a buffer on no end's worst path is listed
# apart.
set pins [get_pins -quiet $prefix*/Y]
if {![llength $pins]} {
    fail "no cells named $prefix*"
}
set ends [find_timing_paths -path_delay min -through $pins -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
    fail "no hold path passes a buffer named $prefix*"
}

# The path ends go stale once another timing query runs, so everything is
# read off them first and the ports are looked up after.
set rows {}
foreach end $ends {
    if {![$end is_check]} continue
    set points [get_property $end points]
    set objects [lmap point $points { get_property $point pin }]
    set launch [get_property [lindex $points 0] arrival]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set margin [sta::time_sta_ui [$end margin]]
    set edge [sta::time_sta_ui [[$end target_clk_edge] time]]
    set slack [sta::time_sta_ui [$end slack]]
    lappend rows [list $objects [get_full_name [$end pin]] $launch $capture $required $margin $edge $slack]
}

set counted [dict create]
set figures [dict create]
set pairs [dict create]
foreach row $rows {
    lassign $row objects finish launch capture required margin edge slack
    set start [get_full_name [lindex $objects 0]]

    # partition port crossed, and the hold buffers on the path
    set port ""
    set direction ""
    set inside [regexp {^u_pair\d/} $start]
    set buffers {}
    foreach pin $objects {
        set name [get_full_name $pin]
        set now [regexp {^u_pair\d/} $name]
        if {$now != $inside && $port eq ""} {
            set port [partition_port [expr {$now ? $previous : $pin}]]
            set direction [expr {$now ? "in" : "out"}]
        }
        set inside $now
        set previous $pin
        if {[string match "$prefix*/Y" $name] && ![dict exists $counted [file dirname $name]]} {
            lappend buffers [file dirname $name]
        }
    }
    set class [interface $start $finish $port $direction]
    foreach buffer $buffers {
        dict set counted $buffer $class
    }

    # The path starts at the launching register's clock pin, or at a port.
    # The pessimism removed is what the required time lacks, with the 8 ps
    # hold uncertainty of the functional constraints.
    set common [expr {$edge + $capture + $margin + 8.0 - $required}]
    dict lappend figures $class [list $launch $capture [expr {$capture - $launch - $common}] $common \
                                     $slack [llength $buffers]]
    if {$class eq "top to top"} {
        regexp {^\\?([A-Za-z0-9_]+)} $start -> from
        regexp {^\\?([A-Za-z0-9_]+)} $finish -> to
        dict incr pairs "$from -> $to" [llength $buffers]
    }
}

# Launch and capture are the clock arrivals at both ends in ps (a port's is its
# input delay), skew is capture less launch less the common pessimism removed.
puts [format "%-26s %7s %6s %8s %8s %8s %8s %8s" interface buffers paths launch capture skew common slack]
set total 0
dict for {class rows} $figures {
    set count 0
    foreach column {0 1 2 3 4} {
        set values($column) [lmap row $rows { lindex $row $column }]
    }
    foreach row $rows {
        incr count [lindex $row 5]
    }
    incr total $count
    puts [format "%-26s %7d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $class $count [llength $rows] \
              [mean $values(0)] [mean $values(1)] [mean $values(2)] [mean $values(3)] \
              [tcl::mathfunc::min {*}$values(4)]]
    puts [format "RANGE %s: skew %.1f to %.1f ps" $class \
              [tcl::mathfunc::min {*}$values(2)] [tcl::mathfunc::max {*}$values(2)]]
}
set missing [expr {[llength $pins] - $total}]
puts [format "%-26s %7d" "on no end's worst path" $missing]
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 15] {
    puts "TOP $pair: $count"
}
puts "FIGURE hold_buffers_$corner [llength $pins]"
