# Late change on the routed partition: DTUS_LATE added to the frozen database, every object found by query

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set from $::env(ECO_FROM)
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Names in the database escape brackets, the netlists do not.
proc plain {name} {
    string map {\\ {}} $name
}
proc stored {name} {
    string map {[ \\[ ] \\]} $name
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

proc instance {name} {
    if {![dict exists $::instances $name]} {
        utl::error FLW 970 "The database has no instance $name."
    }
    dict get $::instances $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 971 "[plain [$inst getName]]/$pin is on no net."
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Every net whose pins change is rerouted.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Nets take a prefix of their own, since a netlist may not give a net and a
# cell the same name.
proc new_net {name} {
    set name net_$name
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 972 "A net $name exists already."
    }
    return $net
}

# New cells start at the place of their group and are legalized later.
set added {}
proc new_cell {master_name name place} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 973 "No cell $master_name."
    }
    set inst [odb::dbInst_create $::block $master [stored $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "An instance $name exists already."
    }
    dict set ::instances $name $inst
    lappend ::added $inst
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    return $inst
}

# Every frozen cell is locked until the database is written, since repair
# and legalization may otherwise shift a neighbour of a new cell by a site.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# places
# The status port's new logic goes into the kept region between the reorder
# SRAMs (the soft blockage of the floorplan). The select registers and the
# read-path gates go beside the answer registers.
set kept ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        if {$kept ne ""} {
            utl::error FLW 978 "More than one soft blockage; the kept region is not clear."
        }
        set kept [$blockage getBBox]
    }
}
if {$kept eq ""} {
    utl::error FLW 979 "No soft blockage marks the kept region."
}
set place(kept) [list [expr {([$kept xMin] + [$kept xMax]) / 2}] [expr {([$kept yMin] + [$kept yMax]) / 2}]]

set answers {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend answers [instance "u_status.stat_rdata\[$bit\]\$_SDFF_PP0_"]
}
set sum_x 0
set sum_y 0
foreach answer $answers {
    lassign [$answer getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set place(answer) [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]

proc side {name} {
    expr {[string match u_status.late_select* $name] ? "answer" : "kept"}
}

global_route -start_incremental

# new registers
# Each becomes the scan twin of the flop that synthesis chose, as the flow's
# scan swap does. SE, SI and the clock are joined once they are placed.
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        utl::error FLW 975 "$name is a $master, which has no scan twin here."
    }
    set flop [new_cell SDFHx${drive}_ASAP7_75t_$vt $name $place([side $name])]
    connect $flop QN [new_net eco_q[llength $new_flops]]
    lappend new_flops $flop
}

# A register's value as a net, true or inverted (QN), taken from the
# buffers and inverters that its QN already drives where one of the right
# polarity lies near the new load. Else a new inverter makes the true value.
set taps [dict create]
proc tap {name polarity side} {
    set key [list $name $polarity $side]
    if {[dict exists $::taps $key]} {
        return [dict get $::taps $key]
    }
    lassign $::place($side) x y
    set register [instance $name]
    set qn [pin_net $register QN]
    set best ""
    set todo [list [list $qn 0 $register]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net inverted driver
        if {($polarity eq "true") == $inverted} {
            set gap [distance $driver $x $y]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst] || [lsearch -exact $::added $inst] >= 0} continue
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend todo [list $out [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}] $inst]
            }
        }
    }
    if {$best eq ""} {
        set index [dict size $::taps]
        set inverter [new_cell INVx1_ASAP7_75t_R eco_true$index $::place($side)]
        connect $inverter A $qn
        set best [new_net eco_true$index]
        connect $inverter Y $best
    }
    dict set ::taps $key $best
    return $best
}

proc signal_net {signal side} {
    lassign $signal kind name
    switch $kind {
        register { return [tap $name inverted $side] }
        true     { return [tap $name true $side] }
        gate     { return [dict get $::gate_nets $name] }
    }
    utl::error FLW 976 "Unknown signal $signal."
}

# copied cones
# The status port's new registers take their logic from the patched
# synthesis (cones.tcl). Gate and net names are new, register names match.
set gate_nets [dict create]
foreach entry $eco_gates {
    lassign $entry name master inputs outputs
    foreach {pin net_name} $outputs {
        dict set gate_nets $net_name [new_net eco[string trim $net_name _]]
    }
}
set cone_cells {}
foreach entry $eco_gates {
    lassign $entry name master inputs outputs owner
    set gate [new_cell $master eco[string trim $name _] $place([side $owner])]
    lappend cone_cells $gate
    foreach {pin net_name} $outputs {
        connect $gate $pin [dict get $gate_nets $net_name]
    }
    foreach {pin signal} $inputs {
        connect $gate $pin [signal_net $signal [side $owner]]
    }
}
foreach entry $eco_registers {
    lassign $entry name master d_signal
    if {[llength $d_signal]} {
        connect [instance $name] D [signal_net $d_signal [side $name]]
    }
}

# late decision of each line
# Its cone in the new netlist is deep and shared with the duplicate decision,
# so it is tapped instead. A duplicate outside the window is exactly one whose
# front distance is negative, so ev_duplicate's D and front_distance[7] give
# behind_taken with the reset.
set late_cells {}
foreach line {0 1} {
    set prefix u_reorder.u_line$line
    set duplicate_d [pin_net [instance "$prefix.ev_duplicate\$_SDFF_PP0_"] D]
    set sign [lindex [lmap name [dict keys $instances] {
        if {![string match "$prefix.front_distance\\\[7\\\]*" $name]} continue
        set name
    }] 0]
    set gate [new_cell AND2x2_ASAP7_75t_R eco_late_decision$line $place(kept)]
    connect $gate A $duplicate_d
    connect $gate B [tap $sign true kept]
    set net [new_net eco_late_decision$line]
    connect $gate Y $net
    connect [instance "$prefix.ev_late\$_SDFF_PP0_"] D $net
    lappend late_cells $gate
}

# word 15 into the answer registers
# A select that is gated by the synchronized reset keeps each answer
# register's D at its frozen function while the reset holds.
set read_cells {}
foreach line {0 1} {
    set gate [new_cell NOR2x1_ASAP7_75t_R eco_word15_select$line $place(answer)]
    connect $gate A [pin_net [instance "u_status.late_select\[$line\]\$_SDFF_PP0_"] QN]
    connect $gate B [tap "rst_n_q\$_DFF_P_" inverted answer]
    set select($line) [new_net eco_word15_select$line]
    connect $gate Y $select($line)
    lappend read_cells $gate
}
set bit 0
foreach answer $answers {
    set frozen_d [pin_net $answer D]
    set gate [new_cell AO221x1_ASAP7_75t_R eco_word15_$bit [$answer getLocation]]
    connect $gate A1 [tap "u_status.late_count\[$bit\]\$_SDFF_PP0_" true kept]
    connect $gate A2 $select(0)
    connect $gate B1 [tap "u_status.late_count\[[expr {16 + $bit}]\]\$_SDFF_PP0_" true kept]
    connect $gate B2 $select(1)
    connect $gate C $frozen_d
    set net [new_net eco_word15_$bit]
    connect $gate Y $net
    connect $answer D $net
    lappend read_cells $gate
    incr bit
}

foreach flop $new_flops {
    if {[[$flop findITerm D] getNet] eq "NULL"} {
        utl::error FLW 977 "[plain [$flop getName]] has no D."
    }
}
global_connect

# legalization
# Fill goes out of the kept region and out of a window around the answer
# registers, where the new cells are legalized.

set margin [ord::microns_to_dbu 2.0]
set window [ord::microns_to_dbu 6.0]
lassign $place(answer) answer_x answer_y
set windows [list \
    [list [expr {[$kept xMin] - $margin}] [expr {[$kept yMin] - $margin}] \
          [expr {[$kept xMax] + $margin}] [expr {[$kept yMax] + $margin}]] \
    [list [expr {$answer_x - $window}] [expr {$answer_y - $window}] \
          [expr {$answer_x + $window}] [expr {$answer_y + $window}]]]
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach area $windows {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict unset start_status [$inst getName]
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
utl::info FLW 980 "Removed $removed_fill fill cells from the kept region and beside the answer registers."
detailed_placement

# scan enable
# scan_en reaches the flops through a buffer tree, so each new flop takes
# the SE net of the nearest frozen flop.
set frozen_flops [lmap inst [$block getInsts] {
    if {![is_scan_flop $inst] || [lsearch -exact $new_flops $inst] >= 0} continue
    set inst
}]
foreach flop $new_flops {
    lassign [$flop getLocation] fx fy
    set best ""
    foreach other $frozen_flops {
        set gap [distance $other $fx $fy]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    connect $flop SE [pin_net $best SE]
}

# clock
# Each new flop hangs on the nearest leaf net of the register tree: a net
# that clocks frozen flops from a buffer, with only buffers and an even
# number of inverters, and no clock gate, back to the clock port. The
# counter and event flops of a line share the leaf nearest their middle, so
# that the ripple carry from bit 0 to bit 15 loses no time to skew. Other new
# flops take the leaf nearest each. No leaf takes more than 17 new flops.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc is_free_leaf {net clock} {
    set inverted 0
    while {$net ne $clock} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set inverted [expr {$inverted ^ ![string match BUF* [[$driver getMaster] getName]]}]
        set net [[lindex [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    expr {!$inverted}
}

set clock [[$block findBTerm clk] getNet]
set leaves [dict create]
foreach inst $frozen_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![is_free_leaf $net $clock]} continue
    dict set leaves [$net getName] [list $net $driver 0]
}
proc flop_group {flop} {
    set name [plain [$flop getName]]
    if {[regexp {^u_status\.late_count\[([0-9]+)\]} $name -> bit]} {
        return [expr {$bit / 16}]
    }
    if {[regexp {^u_status\.late_event\[([0-9]+)\]} $name -> line]} {
        return $line
    }
    return $name
}
set groups [dict create]
foreach flop $new_flops {
    dict lappend groups [flop_group $flop] $flop
}
set leaf_report {}
dict for {group flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $flops]}]
    set middle_y [expr {$sum_y / [llength $flops]}]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net driver count
        if {$count + [llength $flops] > 17} continue
        set gap [distance $driver $middle_x $middle_y]
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    lassign [dict get $leaves $best] net driver count
    dict set leaves $best [list $net $driver [expr {$count + [llength $flops]}]]
    set before [llength [$net getITerms]]
    foreach flop $flops {
        connect $flop CLK $net
    }
    lappend leaf_report [format "%-40s %2d flops on %s (%d pins before, %d after), its buffer %.1f um from their middle" \
        $group [llength $flops] $best $before [llength [$net getITerms]] [ord::dbu_to_microns $best_gap]]
}

# scan
# The chains are read from the layout, scan_in[i] through SI and QN to
# scan_out[i], across the buffers and inverters that repair put on the way
# (some of them shared with the functional loads). Each new flop goes after
# the nearest flop of a chain that has fewer new flops than its share, where
# that flop's QN reaches the next SI with no buffer between, and never at a
# chain's end.

# the scan input that a net reaches through buffers: {flop direct}, or {} at the chain's end
proc next_in_chain {net} {
    set found {}
    set todo [list [list $net 1]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net direct
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $direct]
            } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend todo [list [output_net $inst] 0]
            }
        }
    }
    if {[llength $found] > 1} {
        utl::error FLW 983 "[$net getName] reaches [llength $found] scan inputs."
    }
    lindex $found 0
}

proc reaches_port {net port} {
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[$port getNet] eq $net} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
                lappend todo [output_net [$iterm getInst]]
            }
        }
    }
    return 0
}

set chains {}
set direct_links [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[llength [set next [next_in_chain $net]]]} {
        lassign $next flop direct
        if {[llength $members] && $direct} {
            dict set direct_links [[lindex $members end] getName] 1
        }
        lappend members $flop
        set net [pin_net $flop QN]
    }
    if {![reaches_port $net [$block findBTerm "scan_out\[$index\]"]]} {
        utl::error FLW 981 "Chain $index does not end on scan_out\[$index\]."
    }
    lappend chains $members
}
set chain_count [llength $chains]
if {$chain_count == 0} {
    utl::error FLW 982 "No scan chain found."
}
set frozen_lengths [lmap chain $chains { llength $chain }]
set share [expr {([llength $new_flops] + $chain_count - 1) / $chain_count}]
set inserted [lrepeat $chain_count 0]
set scan_report {}
foreach flop $new_flops {
    lassign [$flop getLocation] fx fy
    set best ""
    for {set index 0} {$index < $chain_count} {incr index} {
        if {[lindex $inserted $index] >= $share} continue
        foreach member [lrange [lindex $chains $index] 0 end-1] {
            if {![dict exists $direct_links [$member getName]]} continue
            set gap [distance $member $fx $fy]
            if {$best eq "" || $gap < $best_gap} {
                set best $member
                set best_gap $gap
                set best_chain $index
            }
        }
    }
    set link [pin_net $best QN]
    set follower [lindex [next_in_chain $link] 0]
    connect $flop SI $link
    connect $follower SI [pin_net $flop QN]
    set chain [lindex $chains $best_chain]
    set position [lsearch -exact $chain $best]
    lset chains $best_chain [linsert $chain [expr {$position + 1}] $flop]
    lset inserted $best_chain [expr {[lindex $inserted $best_chain] + 1}]
    lappend scan_report [format "%s in chain %d after %s, %.1f um away" [plain [$flop getName]] \
        $best_chain [plain [$best getName]] [ord::dbu_to_microns $best_gap]]
}

# repair of the new logic
# The frozen cells are untouchable here, and the counters' ripple carry is
# only sized and swapped to faster cells, so setup gains no buffers. Hold is
# padded only where it misses the routed margin that closed the frozen
# partition, which lifts the short scan links of the new flops. A fixed
# 12 ps margin padded 138 frozen ends of a partition closed at 7 ps.
# Setup aims at 40 ps. The top times the partition's view with its own 5%
# derate on the view's internal arcs, and the changed top missed the view's
# minimum period by 15.4 ps with the counters at +12.2 ps inside, so they
# need about 28 ps; the rest covers the estimate's error against extraction.
# The frozen ends within 40 ps, which the repair may not touch, are left out
# of the setup repair, or its cost model gives up on the counters with them.
# The repair may also take SLVT gates, which stay a few dozen cells against
# the 32% that the partition may hold.
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    if {[regexp {^(AND|OR|NAND|NOR|INV|BUF|AO|OA|XOR|XNOR)[0-9A-Z]*x[0-9]+f?_ASAP7_75t_SL$} [get_name $cell]]} {
        unset_dont_use $cell
    }
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set frozen_ends {}
foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $new_flops [sta::sta_to_db_inst [get_property $pin instance]]] < 0} {
        lappend frozen_ends $pin
    }
}
set gates [get_cells -filter "ref_name =~ ICG*"]
set srams [get_cells -filter "ref_name == fakeram_256x128"]
lappend frozen_ends {*}[get_pins -of_objects $gates -filter "direction == input"]
lappend frozen_ends {*}[get_pins -of_objects $srams -filter "direction == input"]
set_false_path -setup -to $frozen_ends
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin 40 -sequence "sizeup,swap,vt_swap"
set hold_options [expr {[info exists ::env(ROUTED_HOLD_ARGS)] ? $::env(ROUTED_HOLD_ARGS) : {}}]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$hold_options
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 0
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added $inst
    }
}
detailed_placement
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}

set out [open $reports/eco_changes.rpt w]
set other [expr {[llength $added] - [llength $new_flops] - [llength $cone_cells] - [llength $late_cells] - [llength $read_cells]}]
puts $out "cells added: [llength $added] ([llength $new_flops] flops, [llength $cone_cells] copied gates, [llength $late_cells] late decision, [llength $read_cells] read path, $other inverters and repair buffers)"
puts $out "fill cells removed: $removed_fill"
puts $out "nets rerouted: [dict size $touched]"
puts $out "\nchain lengths before: $frozen_lengths"
puts $out "chain lengths after: [lmap chain $chains { llength $chain }]"
puts $out [join $scan_report \n]
puts $out "\nclock leaves"
puts $out [join $leaf_report \n]
close $out

# routing
# Only the nets whose pins changed lose their wires; the router keeps the rest.
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
