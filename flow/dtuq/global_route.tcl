# After global routing: the clock balanced again on the routes, the drivers
# of slow edges made stronger, hold repaired, and the figures

source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] slew.tcl]

estimate_parasitics -global_routing
global_route -start_incremental

# The routes of the plan's long wires differ from their estimates, so the
# taps are delayed again where their flops now come early.
set ::balance_parasitics -global_routing
balance_clock 5_1_grt

# The cells of both clock networks, which keep their own sizes here
proc clock_network {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set todo [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV|ICG|AO22)} [[$inst getMaster] getName]] ||
                [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Edges over the slew limit get a larger driver, or a strong buffer behind a
# driver that is no buffer. Nothing else is buffered here: the stock repair
# sharpened every edge near the partitions and filled the channels.
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set pass 0} {$pass < 6} {incr pass} {
    set drivers [dict create]
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name [get_property $driver instance]] [get_full_name $net]
        } elseif {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
            dict set drivers [get_full_name $net] [get_full_name $net]
        }
    }
    if {![dict size $drivers]} break
    set block [ord::get_db_block]
    set clock_cells [clock_network]
    dict for {name net} $drivers {
        if {[dict exists $clock_cells $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # An input port under case analysis has no buffer of its own.
            set box [[$block findBTerm $name] getBBox]
            set x [expr {max([ord::dbu_to_microns [$box xMin]], 3.0)}]
            set y [ord::dbu_to_microns [$box yMin]]
            insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
                -buffer_name slew_driver -net_name slew_wire
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([LR])$} $master -> size vt]} {
            set next [lindex $ladder [expr {[lsearch $ladder $size] + 1}]]
            if {$next ne ""} {
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
                $inst setDoNotTouch $kept
            }
        } else {
            lassign [$inst getLocation] x y
            insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name slew_driver -net_name slew_wire
        }
    }
    utl::info FLW 977 "Pass [expr {$pass + 1}]: stronger drivers on [dict size $drivers] nets with slow edges."
    estimate_parasitics -global_routing
}

# Hold is repaired with 10 ps more margin than before the routes: on paths
# from the return link's inputs, extraction read up to 16 ps less hold than
# the global routes did, where the plain margin left them 6 ps short.
set ::clock_tree_built 1
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10}]

# In shift mode the APB flops take clk through the selection, so the paths
# between them and the core flops are timed in that mode alone. Their hold
# is repaired there, and the functional constraints are read again after.
# The plain margin serves: a wider one padded thousands of scan links.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing

# Hold buffers on the tone inputs took setup slack there, which sizing wins back.
repair_timing_helper -setup

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

set ::summary_stage 5_1_grt
source [file join [file dirname [info script]] summary.tcl]
