# Hold slack of every endpoint at one corner, with one kind of parasitics

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {HOLD_LIBS HOLD_DB HOLD_SDC HOLD_PARASITICS HOLD_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

if {[catch {
    foreach lib $::env(HOLD_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HOLD_DB)
} message]} {
    fail "cannot read the design: $message"
}

# parasitics
# "placement" and "global" are the estimates of the repairs after the tree
# and after global routing, with the flow's wire values. Anything else is a
# SPEF file.
set source $::env(HOLD_PARASITICS)
if {$source in {placement global}} {
    source $::env(HOLD_WIRE_RC)
    if {[catch { estimate_parasitics -[expr {$source eq "global" ? "global_routing" : "placement"}] } message]} {
        fail "no $source estimate: $message"
    }
} else {
    if {[catch { read_spef $source } message]} {
        fail "cannot read $source: $message"
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report"
    }
    puts "unannotated drivers: $unannotated"
}

# constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
if {[catch { read_sdc $::env(HOLD_SDC) } message]} {
    fail "cannot read $::env(HOLD_SDC): $message"
}
set_propagated_clock [all_clocks]

# endpoint classes
proc end_class {end} {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set from_port [$start is_top_level_port]
    if {[$pin is_top_level_port]} {
        return output
    }
    set cell [get_property [$pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeram* $cell]} {
        return sram
    }
    if {$name eq "SI"} {
        return [expr {$from_port ? "scan_entry" : "scan_shift"}]
    }
    if {$name eq "SE"} {
        return scan_enable
    }
    return [expr {$from_port ? "port_input" : "internal"}]
}

set out [open $::env(HOLD_OUT) w]
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000]
foreach end $ends {
    puts $out [format "%s\t%.2f\t%s\t%s" [end_class $end] [expr {[$end slack] * 1e12}] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
close $out
puts "endpoints: [llength $ends]"
with_output_to_variable worst { report_worst_slack -min -digits 2 }
puts [string trim $worst]
