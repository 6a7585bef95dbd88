# Hold buffers of a routed top by interface, with the clock arrivals they cover
# and the padding each end needs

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
set mode [expr {[info exists ::env(MAP_MODE)] ? $::env(MAP_MODE) : "func"}]
source [file join [file dirname [file normalize [info script]]] hold_path.tcl]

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

# Worst hold path of every end behind a hold buffer, with its figures
set pins [get_pins -quiet $prefix*/Y]
if {![llength $pins]} {
    fail "no cells named $prefix*"
}
proc worst_paths {pins} {
    set paths {}
    foreach end [find_timing_paths -path_delay min -through $pins -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_check] || [$end is_output_delay]} {
            lappend paths [list [get_full_name [$end pin]] [hold_path $end]]
        }
    }
    lmap row $paths { list [lindex $row 0] [hold_figures [lindex $row 1] $::prefix] }
}

# Interface of a path, from its start, its end and the partition port it
# crosses first
proc path_class {finish figures} {
    set objects [dict get $figures pins]
    set start [get_full_name [lindex $objects 0]]
    set port ""
    set direction ""
    set inside [regexp {^u_pair\d/} $start]
    foreach pin $objects {
        set now [regexp {^u_pair\d/} [get_full_name $pin]]
        if {$now != $inside} {
            set port [partition_port [expr {$now ? $previous : $pin}]]
            set direction [expr {$now ? "in" : "out"}]
            break
        }
        set previous $pin
    }
    interface $start $finish $port $direction
}

# Each buffer counts once, for the first path that passes it. A buffer on no
# end's worst path then counts for the worst path through the buffers still
# left, and so on, so that every buffer that pads some end has a class. Only
# the first round's paths, each end's worst, give the floors.
set out ""
if {[info exists ::env(MAP_OUT)]} {
    set out [open $::env(MAP_OUT) w]
    puts $out [join [concat {mode corner class round end new_buffers path_buffers} $hold_columns] \t]
}
set counted [dict create]
set figures [dict create]
set left $pins
for {set round 1} {$round <= 4 && [llength $left]} {incr round} {
    set rows [worst_paths $left]
    if {$round == 1 && ![llength $rows]} {
        fail "no hold path passes a buffer named $prefix*"
    }
    set added 0
    foreach row $rows {
        lassign $row finish path
        set class [path_class $finish $path]
        set new {}
        foreach buffer [dict get $path buffers] {
            if {![dict exists $counted $buffer]} {
                dict set counted $buffer $class
                lappend new $buffer
            }
        }
        incr added [llength $new]
        if {$round == 1} {
            dict lappend figures $class [list [dict get $path launch] [dict get $path capture] \
                                             [dict get $path common] [dict get $path slack]]
        }
        if {$out ne "" && ($round == 1 || [llength $new])} {
            puts $out [join [concat [list $mode $corner $class $round $finish [join $new ,] \
                                         [join [dict get $path buffers] ,]] [hold_row $path]] \t]
        }
    }
    puts "round $round: [llength $rows] ends, $added buffers"
    if {!$added} break
    set still {}
    foreach pin $left {
        if {![dict exists $counted [file dirname [get_full_name $pin]]]} {
            lappend still $pin
        }
    }
    set left $still
}
if {$out ne ""} {
    close $out
}

# Launch and capture are the clock arrivals at both ends of each end's worst
# path in ps (a port's is its input delay at the registers' mean arrival),
# and skew is capture less launch less the common pessimism removed.
set buffers [dict create]
dict for {buffer class} $counted {
    dict incr buffers $class
}
puts [format "%-26s %7s %6s %8s %8s %8s %8s %8s" interface buffers ends launch capture skew common slack]
dict for {class rows} $figures {
    foreach column {0 1 2 3} {
        set values($column) [lmap row $rows { lindex $row $column }]
    }
    set skews [lmap row $rows { expr {[lindex $row 1] - [lindex $row 0] - [lindex $row 2]} }]
    puts [format "%-26s %7d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $class \
              [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}] [llength $rows] \
              [mean $values(0)] [mean $values(1)] [mean $skews] [mean $values(2)] \
              [tcl::mathfunc::min {*}$values(3)]]
}
puts [format "%-26s %7d" "on no path" [expr {[llength $pins] - [dict size $counted]}]]
puts "FIGURE hold_buffers_$corner [llength $pins]"
