# Partitions in two rows of four, and placement regions that keep each group of
# top logic beside the pins it serves

upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]

# partitions
for {set pair 0} {$pair < 8} {incr pair} {
    set x $plan(column_x[expr {$pair % 4}])
    set y $plan(row_y[expr {$pair / 4}])
    place_macro -macro_name u_pair$pair -location [list $x $y] -orientation R0 -exact
    [$block findInst u_pair$pair] setPlacementStatus LOCKED
}

# The groups are found from the netlist, not from names: a stage is the
# registers that a set of pins or ports reaches through logic, and that logic.
proc is_register {inst} {
    expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc logic_nets {terms direction} {
    set nets {}
    foreach term $terms {
        if {[$term getSigType] ni {SIGNAL RESET}} continue
        if {[string match *ITerm* $term] && [$term getIoType] ne $direction} continue
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Walks from the nets of the given pins and ports, forward to their loads or
# back to their drivers, through at most four cells of logic, and stops at
# registers and partitions. Clock nets and large fanouts such as resets are
# not followed.
proc stage_cells {nets forward} {
    set found [dict create]
    set seen [dict create]
    for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net] || [$net getSigType] eq "CLOCK"} continue
            dict set seen $net 1
            if {[llength [$net getITerms]] > 64} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $found $inst]} continue
                if {$forward != ([$iterm getIoType] eq "INPUT")} continue
                dict set found $inst 1
                if {[is_register $inst]} continue
                lappend next {*}[logic_nets [$inst getITerms] [expr {$forward ? "OUTPUT" : "INPUT"}]]
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# As stage_cells, but on through the given number of register stages, and not
# into cells that an earlier region holds. This finds the logic of a unit that
# lies several registers behind its ports.
proc domain_cells {nets forward registers} {
    upvar #0 dtuq_placed placed_groups
    set found [dict create]
    set seen [dict create]
    set onward [expr {$forward ? "OUTPUT" : "INPUT"}]
    for {set level 0} {$level < $registers && [llength $nets]} {incr level} {
        set behind {}
        for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net] || [$net getSigType] eq "CLOCK"} continue
                dict set seen $net 1
                if {[llength [$net getITerms]] > 64} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || [dict exists $found $inst] ||
                        [dict exists $placed_groups $inst]} continue
                    if {$forward != ([$iterm getIoType] eq "INPUT")} continue
                    dict set found $inst 1
                    if {[is_register $inst]} {
                        lappend behind {*}[logic_nets [$inst getITerms] $onward]
                    } else {
                        lappend next {*}[logic_nets [$inst getITerms] $onward]
                    }
                }
            }
            set nets $next
        }
        set nets $behind
    }
    return [dict keys $found]
}

proc pin_nets {inst_name patterns direction} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set terms {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend terms $iterm
                break
            }
        }
    }
    logic_nets $terms $direction
}

# A glob pattern that matches one bit of a bus port
proc bit {port index} {
    return "$port\\\[$index\\\]"
}

proc port_nets {patterns} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
                break
            }
        }
    }
    return $nets
}

# Each region takes its group's cells, less those that an earlier region holds.
# A region may have several boxes.
upvar #0 dtuq_placed placed_groups
set placed_groups [dict create]
proc guide {name boxes cells} {
    upvar #0 dtuq_placed placed_groups
    set block [ord::get_db_block]
    set members {}
    set area 0
    foreach inst $cells {
        if {[dict exists $placed_groups $inst]} continue
        dict set placed_groups $inst $name
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set room [expr {$room + double($x1 - $x0) * ($y1 - $y0)}]
    }
    foreach inst $members {
        $region addInst $inst
    }
    set fill [expr {$area / $room}]
    utl::info FLW 963 [format "Region %s holds %d cells, %.0f%% of its area" $name [llength $members] [expr {100 * $fill}]]
    if {$fill > 0.5} {
        utl::error FLW 964 "Region $name is too small for its cells."
    }
}

set north_bus_out {req_valid req_sop req_eop req_line req_data* out_valid out_sop out_eop out_line out_seq* out_data*}
set north_bus_in {ret_valid ret_sop ret_eop ret_line ret_seq* ret_pass ret_data*}
set arbiter_out {req_pending req_words* out_request out_words* ret_credit*}
set arbiter_in {req_grant out_grant}
set control_out {olr_ready stat_rvalid stat_rdata*}
set control_in {olr_valid olr_line olr_addr* olr_data* sw_valid sw_line sw_count* stat_valid stat_write stat_addr* stat_wdata*}
set tone_out {tone_ready}
set tone_in {tone_valid tone_line tone_last tone_data*}

# Roots of the arbiter, router and merge: the north port registers and the
# arbiters, in the north part of the band and the middle half of the die.
set cells [concat \
    [stage_cells [port_nets {rs_ret_* rs_req_credit}] 1] \
    [stage_cells [port_nets {rs_req_valid rs_req_sop rs_req_eop rs_req_line* rs_req_data* rs_ret_credit* dtu_out_*}] 0]]
for {set pair 0} {$pair < 8} {incr pair} {
    lappend cells {*}[stage_cells [pin_nets u_pair$pair $arbiter_out OUTPUT] 1]
    lappend cells {*}[domain_cells [pin_nets u_pair$pair $arbiter_in INPUT] 0 4]
}
set root_height [expr {0.4 * $plan(north)}]
guide roots [list [list $plan(column_x1) [expr {$plan(core_y1) - $root_height}] \
    [expr {$plan(column_x3) - $plan(x_channel)}] $plan(core_y1)]] $cells

# Column stages, in the south part of the band above their own column
for {set column 0} {$column < 4} {incr column} {
    set cells {}
    foreach pair [list $column [expr {$column + 4}]] {
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $north_bus_out OUTPUT] 1]
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $north_bus_in INPUT] 0]
    }
    set x $plan(column_x$column)
    guide column$column [list [list $x $plan(north_y0) [expr {$x + $plan(pair_width)}] \
        [expr {$plan(core_y1) - $root_height}]]] $cells
}

# Tone port registers, in the south band under their column
for {set column 0} {$column < 4} {incr column} {
    set cells {}
    foreach stream [list $column [expr {$column + 4}]] {
        set inputs [lmap port {tone_valid tone_line tone_last} { bit $port $stream }]
        for {set index [expr {32 * $stream}]} {$index < 32 * $stream + 32} {incr index} {
            lappend inputs [bit tone_data $index]
        }
        lappend cells {*}[stage_cells [port_nets $inputs] 1]
        lappend cells {*}[stage_cells [port_nets [list [bit tone_ready $stream]]] 0]
    }
    set x $plan(column_x$column)
    guide tones$column [list [list $x $plan(core_y0) [expr {$x + $plan(pair_width)}] $plan(row_y0)]] $cells
}

# Control stages, in the channel between the rows at the west edge of their
# column, where the vertical channel meets it. Stage 0 stands in the west band.
# Both partitions' control pins lie about 110 um away, on their west edges.
set control_width 18.0
for {set column 0} {$column < 4} {incr column} {
    set cells {}
    foreach pair [list $column [expr {$column + 4}]] {
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $control_in INPUT] 0]
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $control_out OUTPUT] 1]
    }
    if {$column == 0} {
        set x0 $plan(core_x0)
    } else {
        set x0 [expr {$plan(column_x$column) - $plan(x_channel)}]
    }
    set plan(control_x1_$column) [expr {$plan(column_x$column) + $control_width}]
    guide control$column [list [list $x0 $plan(channel_y0) $plan(control_x1_$column) $plan(row_y1)]] $cells
}

# Row-two tone slices, in the channel between the rows under their partition,
# east of the control stage
for {set pair 4} {$pair < 8} {incr pair} {
    set cells [concat \
        [stage_cells [pin_nets u_pair$pair $tone_in INPUT] 0] \
        [stage_cells [pin_nets u_pair$pair $tone_out OUTPUT] 1]]
    set column [expr {$pair % 4}]
    set x $plan(column_x$column)
    guide relay$pair [list [list $plan(control_x1_$column) $plan(channel_y0) [expr {$x + $plan(pair_width)}] $plan(row_y1)]] $cells
}

# West band: APB, scheduler, status fan-out, OLR port slice and reset fan-out,
# above and below control stage 0. The register file and the fan-out lie
# several registers behind the APB ports.
set cells [concat \
    [domain_cells [port_nets {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* olr_valid olr_line* olr_addr* olr_data*}] 1 8] \
    [domain_cells [port_nets {rst_n presetn}] 1 2] \
    [stage_cells [port_nets {apb_prdata* apb_pready apb_pslverr olr_ready}] 0]]
for {set pair 0} {$pair < 8} {incr pair} {
    lappend cells {*}[stage_cells [pin_nets u_pair$pair rst_n INPUT] 0]
}
guide west [list \
    [list $plan(core_x0) $plan(core_y0) $plan(column_x0) $plan(channel_y0)] \
    [list $plan(core_x0) $plan(row_y1) $plan(column_x0) $plan(core_y1)]] $cells

# Cells that no walk reached, such as the state of a slice between its port and
# output registers, join the region that most of their neighbours are in. Else
# global placement starts them at the middle of the die, under the partitions,
# and may leave them in a band far from the rest of their unit.
set block [ord::get_db_block]
set regions [dict create]
foreach region [$block getRegions] {
    dict set regions [$region getName] $region
}
for {set pass 0} {$pass < 8} {incr pass} {
    set adopted {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $placed_groups $inst]} continue
        set votes [dict create]
        set terms [$inst getITerms]
        foreach net [concat [logic_nets $terms INPUT] [logic_nets $terms OUTPUT]] {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} continue
            foreach iterm [$net getITerms] {
                set neighbour [$iterm getInst]
                if {[dict exists $placed_groups $neighbour]} {
                    dict incr votes [dict get $placed_groups $neighbour]
                }
            }
        }
        if {[dict size $votes]} {
            lappend adopted $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {![llength $adopted]} break
    foreach {inst name} $adopted {
        dict set placed_groups $inst $name
        [dict get $regions $name] addInst $inst
    }
    utl::info FLW 966 [format "Pass %d gave %d cells the region of their neighbours" [expr {$pass + 1}] [expr {[llength $adopted] / 2}]]
}

# The channels between columns are left to wires and the clock tree, except
# where the control stages stand between the rows.
for {set column 1} {$column < 4} {incr column} {
    set x1 $plan(column_x$column)
    set x0 [expr {$x1 - $plan(x_channel)}]
    create_blockage -soft -region [list $x0 $plan(row_y0) $x1 $plan(channel_y0)]
    create_blockage -soft -region [list $x0 $plan(row_y1) $x1 $plan(north_y0)]
}
