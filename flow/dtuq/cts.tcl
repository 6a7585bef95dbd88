# Clock tree plan: a trunk from the west pin along the channel between the rows
# to the centre of the partition clock pins, an H-tree from there to a node in
# each column's channel, spines up and down the channels to the bands, and
# taps whose trees the tree builder finishes. balance.tcl later delays the
# taps that come early.

upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set ::clock_plan_cells {}

# The channels between the columns are blocked for repeaters, but the spines
# stand there. The blockages are lifted while the plan is legalized, and come
# back around its buffers once these are fixed in place.
source [file join [file dirname [info script]] channels.tcl]
open_channels

# A plan buffer at x, y (um) on the given net; returns the net that it drives.
# Buffers that drive several long wires are of the largest size. The plan's
# buffers are SLVT, which is about 15% faster than LVT at the slow corner; the
# partitions' flops wait for every stage of the plan, under a 600 ps cap. They
# are the only SLVT cells of the top.
proc clock_buffer {name x y input {cell BUFx16f_ASAP7_75t_SL}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_wire]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ::clock_plan_cells $name
    return $net
}

# A line of buffers from one point to another, at most step um apart, the
# last at the end point and named name, the others after stem; returns the
# net of the last one. A line that leaves a point with many others starts
# with a buffer at that point, so the point drives no long wire.
proc clock_line {name x0 y0 x1 y1 step input {stem ""} {lead 0}} {
    if {$stem eq ""} {
        set stem $name
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set net $input
    for {set index [expr {$lead ? 0 : 1}]} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set net [clock_buffer [expr {$index == $count ? $name : "${stem}_$index"}] $x $y $net]
    }
    return $net
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# partition clock pins and their centre
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pair_pins {}
set centre_x 0.0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "dtuq_pair"} continue
    lassign [$iterm getAvgXY] found x y
    set centre_x [expr {$centre_x + [microns $x]}]
    lappend pair_pins $iterm
}
if {[llength $pair_pins] != 8} {
    utl::error FLW 970 "Found [llength $pair_pins] partition clock pins on the clock net, not 8."
}
set centre_x [expr {$centre_x / 8}]
set mid_y [expr {$plan(channel_y0) + $plan(y_channel) / 2}]
set north_y [expr {$plan(north_y0) + $plan(north) / 2}]
set south_y [expr {$plan(core_y0) + $plan(south) / 2}]
set step 130.0
set strong BUFx24_ASAP7_75t_SL

# The loads move from the pin's net to the taps below.
set loads [lmap iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
foreach iterm $loads {
    $iterm disconnect
}

# Each column's channel (the west band for column 0) meets the channel
# between the rows at x = channel_x.
for {set column 0} {$column < 4} {incr column} {
    set channel_x($column) [expr {$plan(column_x$column) - $plan(x_channel) / 2}]
}

# Two trunks along the channel between the rows, each one wire from a buffer
# at the pin. The first feeds only the H-tree to the partitions, whose flops
# are the latest in the design and wait for every stage of it. The second
# feeds the bases of the top's flops, which hang on it where it crosses the
# channels of columns 0 and 1 and, for columns 2 and 3, at the centre.
set port_box [$clock_port getBBox]
set port_x [expr {[microns [$port_box xMax]] + 1.0}]
set trunk [clock_buffer clock_pin $port_x $mid_y $clock_net $strong]
set top_trunk [clock_buffer clock_top $port_x $mid_y $clock_net $strong]
set base(0) [clock_buffer clock_base_0 $channel_x(0) $mid_y $top_trunk $strong]
set base(1) [clock_buffer clock_base_1 $channel_x(1) $mid_y $top_trunk $strong]
set east [clock_buffer clock_east $centre_x $mid_y $top_trunk]

# H-tree from the root to a node in each column's channel (the west band for
# column 0) where it meets the channel between the rows. The root is a pair
# of buffers, one for each half, and each node is a pair, one for the
# partition above and one for the partition below, so that no buffer drives
# two long wires. The partition clock pins hang on nothing else.
foreach side {west east} {
    set half_x($side) [expr {$side eq "west" ? ($channel_x(0) + $channel_x(1)) / 2 : ($channel_x(2) + $channel_x(3)) / 2}]
    set root($side) [clock_buffer clock_root_$side $centre_x $mid_y $trunk $strong]
    set half($side) [clock_buffer clock_half_$side $half_x($side) $mid_y $root($side) $strong]
}
for {set column 0} {$column < 4} {incr column} {
    set side [expr {$column < 2 ? "west" : "east"}]
    foreach iterm $pair_pins {
        set pair [string range [[$iterm getInst] getName] 6 end]
        if {$pair % 4 == $column} {
            $iterm connect [clock_buffer clock_node_$pair $channel_x($column) $mid_y $half($side) $strong]
        }
    }
}

# The top's flops take their clock from a base buffer beside the trunk where
# it crosses the channels of columns 0 and 1, and from lines east of the root
# for columns 2 and 3. Every column's channel carries a spine up and
# down to the bands. These flops come earlier than the partitions' flops and
# are delayed later.
set base(2) [clock_line clock_base_2 $centre_x $mid_y $channel_x(2) $mid_y $step $east]
set base(3) [clock_line clock_base_3 $centre_x $mid_y $channel_x(3) $mid_y $step $east]
set taps {}
set spines {}
for {set column 0} {$column < 4} {incr column} {
    set x $channel_x($column)
    set middle [expr {$plan(column_x$column) + $plan(pair_width) / 2}]
    set spine [clock_line clock_north_$column $x $mid_y $x $north_y $step $base($column)]
    lappend spines [list $spine $x $north_y]
    lappend taps [list [clock_line clock_tap_north_$column $x $north_y $middle $north_y $step $spine clock_band_north_$column 1] $middle $north_y]
    set spine [clock_line clock_south_$column $x $mid_y $x $south_y $step $base($column)]
    lappend spines [list $spine $x $south_y]
    lappend taps [list [clock_line clock_tap_south_$column $x $south_y $middle $south_y $step $spine clock_band_south_$column] $middle $south_y]
    lappend taps [list [clock_line clock_tap_channel_$column $x $mid_y $middle $mid_y $step $base($column) clock_band_channel_$column] $middle $mid_y]
}

# The west band holds the APB side, the scheduler and the OLR slice over its
# whole height, so it has a tap above and below the channel.
set west_x [expr {($plan(core_x0) + $plan(column_x0)) / 2}]
foreach {name y} [list west_north [expr {($mid_y + $north_y) / 2}] west_south [expr {($mid_y + $south_y) / 2}]] {
    set spine [clock_line clock_$name $channel_x(0) $mid_y $west_x $y $step $base(0)]
    lappend taps [list [clock_buffer clock_tap_$name $west_x $y $spine] $west_x $y]
}

# Each clock gate moves to the middle of the flops that it clocks, and takes
# a tap of its own from the spine that reaches it first, so the tree behind
# it stays short and the tree builder adds no levels ahead of it. A spine's
# reach is its estimated arrival and about 1 ps for each um of line.
estimate_parasitics -placement
set spines [lmap spine $spines {
    lassign $spine net x y
    list $net $x $y [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] arrival_max_rise]
}]
set gate_index 0
foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set nearest ""
    foreach spine $spines {
        lassign $spine net spine_x spine_y arrival
        set reach [expr {$arrival + abs($x - $spine_x) + abs($y - $spine_y)}]
        if {$nearest eq "" || $reach < $best} {
            set nearest $spine
            set best $reach
        }
    }
    lassign $nearest net spine_x spine_y
    $iterm connect [clock_line clock_tap_gate_$gate_index $spine_x $spine_y $x $y $step $net clock_gate_$gate_index 1]
    incr gate_index
}

# Every other load goes to the nearest tap. The test-mode clock selection
# gets a line of its own, which the balance delays so that the APB flops
# shift in step with the core flops.
set selection ""
foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dtuq_pair" || [$iterm getNet] ne "NULL"} continue
    if {[string match AO22* $master]} {
        set selection $iterm
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set nearest ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $iterm connect $nearest
}
if {$selection eq ""} {
    utl::error FLW 969 "The test-mode clock selection is not on the clock net."
}

# A tap that is nearest to no load is taken out with the line that feeds it,
# back to the buffer where the line leaves a shared net.
set used {}
foreach tap $taps {
    set net [lindex $tap 0]
    if {[llength [$net getITerms]] > 1} {
        lappend used $tap
        continue
    }
    utl::info FLW 968 "[$net getName] clocks nothing and is taken out with its line."
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match clock_* [$inst getName]]} break
        set input [[$inst findITerm A] getNet]
        set ::clock_plan_cells [lsearch -all -inline -not -exact $::clock_plan_cells [$inst getName]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
set taps $used
lassign [$selection getAvgXY] found x y
set test [clock_line clock_select $channel_x(0) $mid_y [microns $x] [microns $y] $step $base(0)]
$selection connect $test

# The plan's nets are long, so they ask for twice the width and spacing. The
# router of this kit writes them at the least width (see tools/README.rst),
# and global routing still reserves their room.
create_ndr -name clock_plan -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach name $::clock_plan_cells {
    assign_ndr -ndr clock_plan -net ${name}_wire
}

# Each clock gate takes the kit's size 4, so the tree behind it starts from
# a strong edge.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> vt]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
        $inst setDoNotTouch $kept
    }
}

global_connect
set_dont_touch [get_cells $::clock_plan_cells]
detailed_placement
foreach name $::clock_plan_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
block_channels

set tap_names {}
set tree_taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        lappend tap_names [$inst getName]
        if {![string match clock_tap_gate_* [$inst getName]]} {
            lappend tree_taps [$inst getName]
        }
    }
}
utl::info FLW 971 [format "Clock plan of %d buffers, root at (%.1f, %.1f) um, %d taps." \
    [llength $::clock_plan_cells] $centre_x $mid_y [llength $taps]]

# Nets behind the clock gates and the clock selection get their trees first,
# so that the taps' trees are built against the delay already behind them.
proc gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(ICG|AO22)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] {*}[gated_nets [$output getNet]]
            }
        }
    }
    return $nets
}
set gated {}
foreach name [concat $tap_names clock_select] {
    foreach net [gated_nets [[[$block findInst $name] findITerm Y] getNet]] {
        lappend gated [$net getName]
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
utl::info FLW 972 "Trees built behind [llength $gated] clock gates and selections; the taps' trees follow."
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap name $tree_taps { string cat $name _wire }]}"
