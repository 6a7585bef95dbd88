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
upvar #0 dtuq_placed placed_groups
set placed_groups [dict create]
proc guide {name box cells} {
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
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $members {
        $region addInst $inst
    }
    set fill [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
    utl::info FLW 963 [format "Region %s holds %d cells, %.0f%% of its area" $name [llength $members] [expr {100 * $fill}]]
    if {$fill > 0.5} {
        utl::error FLW 964 "Region $name is too small for its cells."
    }
}

set north_bus_out {req_valid req_sop req_eop req_line req_data* out_valid out_sop out_eop out_line out_seq* out_data*}
set north_bus_in {ret_valid ret_sop ret_eop ret_line ret_seq* ret_pass ret_data*}
set arbiter_out {req_pending req_words* out_request out_words* ret_credit*}
set arbiter_in {req_grant out_grant}
set west_out {olr_ready stat_rvalid stat_rdata*}
set west_in {olr_valid olr_line olr_addr* olr_data* sw_valid sw_line sw_count* stat_valid stat_write stat_addr* stat_wdata* rst_n}
set tone_out {tone_ready}
set tone_in {tone_valid tone_line tone_last tone_data*}

# Roots of the arbiter, router and merge: the north port registers and the
# arbiters, in the north part of the band and the middle half of the die.
set cells [concat \
    [stage_cells [port_nets {rs_ret_* rs_req_credit}] 1] \
    [stage_cells [port_nets {rs_req_valid rs_req_sop rs_req_eop rs_req_line* rs_req_data* rs_ret_credit* dtu_out_*}] 0]]
for {set pair 0} {$pair < 8} {incr pair} {
    lappend cells {*}[stage_cells [pin_nets u_pair$pair $arbiter_out OUTPUT] 1]
    lappend cells {*}[stage_cells [pin_nets u_pair$pair $arbiter_in INPUT] 0]
}
set root_height [expr {0.4 * $plan(north)}]
guide roots [list $plan(column_x1) [expr {$plan(core_y1) - $root_height}] \
    [expr {$plan(column_x3) - $plan(x_channel)}] $plan(core_y1)] $cells

# Column stages, in the south part of the band above their own column
for {set column 0} {$column < 4} {incr column} {
    set cells {}
    foreach pair [list $column [expr {$column + 4}]] {
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $north_bus_out OUTPUT] 1]
        lappend cells {*}[stage_cells [pin_nets u_pair$pair $north_bus_in INPUT] 0]
    }
    set x $plan(column_x$column)
    guide column$column [list $x $plan(north_y0) [expr {$x + $plan(pair_width)}] \
        [expr {$plan(core_y1) - $root_height}]] $cells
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
    guide tones$column [list $x $plan(core_y0) [expr {$x + $plan(pair_width)}] $plan(row_y0)] $cells
}

# Row-two tone slices, in the channel between the rows under their partition
for {set pair 4} {$pair < 8} {incr pair} {
    set cells [concat \
        [stage_cells [pin_nets u_pair$pair $tone_in INPUT] 0] \
        [stage_cells [pin_nets u_pair$pair $tone_out OUTPUT] 1]]
    set x $plan(column_x[expr {$pair % 4}])
    guide relay$pair [list $x $plan(channel_y0) [expr {$x + $plan(pair_width)}] $plan(row_y1)] $cells
}

# West band: APB, scheduler, OLR slice and reset fan-out
set cells [concat \
    [stage_cells [port_nets {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* olr_valid olr_line* olr_addr* olr_data* rst_n presetn}] 1] \
    [stage_cells [port_nets {apb_prdata* apb_pready apb_pslverr olr_ready}] 0]]
for {set pair 0} {$pair < 8} {incr pair} {
    lappend cells {*}[stage_cells [pin_nets u_pair$pair $west_in INPUT] 0]
    lappend cells {*}[stage_cells [pin_nets u_pair$pair $west_out OUTPUT] 1]
}
guide west [list $plan(core_x0) $plan(core_y0) $plan(column_x0) $plan(core_y1)] $cells

# The channels between columns are left to wires and the clock tree.
for {set column 1} {$column < 4} {incr column} {
    set x1 $plan(column_x$column)
    create_blockage -soft -region [list [expr {$x1 - $plan(x_channel)}] $plan(row_y0) $x1 $plan(north_y0)]
}
