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
if {[catch { read_sdc $::env(FLAT_SDC) } message]} {
    fail "cannot read $::env(FLAT_SDC): $message"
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

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

if {$slack(setup_wns) < 0 || $slack(hold_wns) < 0} {
    fail "negative slack in $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"
}
puts "PASS flat timing, $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"
