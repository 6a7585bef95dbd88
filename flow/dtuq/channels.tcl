# Placement blockages over the channels between the columns, row by row
# around the cells fixed there (taps, end caps and the clock spines), so
# that no repeater stands in a channel and every fixed cell stays in a row.

proc block_channels {} {
    upvar #0 dtuq_plan plan
    set block [ord::get_db_block]

    set boxes {}
    for {set column 1} {$column < 4} {incr column} {
        set x1 [ord::microns_to_dbu $plan(column_x$column)]
        set x0 [expr {$x1 - [ord::microns_to_dbu $plan(x_channel)]}]
        foreach {y0 y1} [list $plan(row_y0) $plan(channel_y0) $plan(row_y1) $plan(north_y0)] {
            lappend boxes [list $x0 [ord::microns_to_dbu $y0] $x1 [ord::microns_to_dbu $y1]]
        }
    }
    proc inside {boxes x0 y0 x1 y1} {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                return 1
            }
        }
        return 0
    }

    # fixed cells of the channel rows, by row
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        if {![inside $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![inside $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set x [$box xMin]
        set cells [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell cell_x0 cell_x1
            if {$cell_x1 <= [$box xMin] || $cell_x0 >= [$box xMax]} continue
            if {$cell_x0 > $x} {
                odb::dbBlockage_create $block $x [$box yMin] $cell_x0 [$box yMax]
                incr count
            }
            set x [expr {max($x, $cell_x1)}]
        }
        if {$x < [$box xMax]} {
            odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
            incr count
        }
    }
    return $count
}

proc open_channels {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}
