# Before placement repair: each port's buffer moves next to its pin and is kept there

# A buffer that global placement left away from its port makes the repair
# buffer the port's own net, and the routed repair then splits that wire along
# the detour (apb_prdata[23] in run 19, 407 ps against 320). Here each port
# buffer takes the free site nearest its pin, and it and the port's net are
# kept from sizing and buffering. Wires to the logic are then inside nets,
# which the repairs buffer as usual. The buffers stay movable: the slew pass
# after global routing can still swap one for a larger cell, and a locked
# one then overlapped its locked neighbour, so legalization must be free to
# shift them by a few sites.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# port buffers: the driver of an output port, the one load of an input port
set buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    if {[$iterm getIoType] ne $wanted} continue
    set box [$bterm getBBox]
    lappend buffers [list $inst $net [$box xCenter] [$box yCenter]]
}

# Inputs under case analysis (scan_en, test_mode) get no buffer from the
# port buffering, and the repair would hang its tree on the port's own net.
# Each gets one here, of the size that the other ports have.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered_nets [lmap entry $buffers { lindex $entry 1 }]
set port_cell [[[lindex $buffers 0 0] getMaster] getName]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    if {[$net getSigType] ni {SIGNAL RESET SCAN} || ![llength [$net getITerms]] || $net in $buffered_nets} continue
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_cell -location $location \
        -buffer_name port_buffer -net_name port_wire]
    set inst [$block findInst [get_full_name $buffer]]
    lappend buffers [list $inst [$bterm getNet] [$box xCenter] [$box yCenter]]
}

# free room in each row: row span less fixed cells and hard blockages
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
proc take {taken_name y x0 x1} {
    upvar $taken_name taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach row $rows {
        lassign $row y0 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            take taken $y0 [$box xMin] [$box xMax]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row y0 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            take taken $y0 [$box xMin] [$box xMax]
        }
    }
}

# The leftmost free x at or after x in one row, for a cell of the given width,
# and the nearest free x at or before it.
proc free_x {intervals row_x0 row_x1 x width step} {
    set best ""
    foreach direction {1 -1} {
        set position $x
        for {set tries 0} {$tries < 4000} {incr tries} {
            if {$position < $row_x0 || $position + $width > $row_x1} break
            set clash ""
            foreach interval $intervals {
                lassign $interval x0 x1
                if {$position < $x1 && $position + $width > $x0} {
                    set clash $interval
                    break
                }
            }
            if {$clash eq ""} {
                if {$best eq "" || abs($position - $x) < abs($best - $x)} {
                    set best $position
                }
                break
            }
            lassign $clash x0 x1
            if {$direction > 0} {
                set position [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
            } else {
                set position [expr {$row_x0 + int(floor(double($x0 - $width - $row_x0) / $step)) * $step}]
            }
        }
    }
    return $best
}

proc row_reach {row y} {
    lassign $row y0 y1
    expr {max(0, $y0 - $y, $y - $y1)}
}

# Rows are searched outward from the pin's height, while they can still
# give a nearer place.
set moved 0
set farthest 0
foreach entry $buffers {
    lassign $entry inst net pin_x pin_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set middle 0
    while {$middle < [llength $rows] - 1 && [lindex $rows $middle 1] <= $pin_y} {
        incr middle
    }
    set best ""
    set below [expr {$middle - 1}]
    set above $middle
    while {$below >= 0 || $above < [llength $rows]} {
        set reach_below [expr {$below >= 0 ? [row_reach [lindex $rows $below] $pin_y] : 1e30}]
        set reach_above [expr {$above < [llength $rows] ? [row_reach [lindex $rows $above] $pin_y] : 1e30}]
        if {$reach_below <= $reach_above} {
            set row [lindex $rows $below]
            set reach_y $reach_below
            incr below -1
        } else {
            set row [lindex $rows $above]
            set reach_y $reach_above
            incr above
        }
        if {$best ne "" && $reach_y >= $best_reach} break
        lassign $row y0 y1 row_x0 row_x1 orient
        if {$y1 - $y0 != $height} continue
        set target [expr {$pin_x - $width / 2}]
        set target [expr {$row_x0 + int(round(double($target - $row_x0) / $site_width)) * $site_width}]
        set target [expr {min(max($target, $row_x0), $row_x1 - $width)}]
        set intervals [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
        set x [free_x $intervals $row_x0 $row_x1 $target $width $site_width]
        if {$x eq ""} continue
        set reach [expr {$reach_y + abs($x + $width / 2 - $pin_x)}]
        if {$best eq "" || $reach < $best_reach} {
            set best [list $x $y0 $orient]
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        utl::error FLW 970 "No free site near the pin of [$net getName] for [$inst getName]."
    }
    lassign $best x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    take taken $y $x [expr {$x + $width}]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    set farthest [expr {max($farthest, $best_reach)}]
    incr moved
}
utl::info FLW 971 [format "Placed %d port buffers beside their pins, the farthest %.2f um from its pin." \
    $moved [ord::dbu_to_microns $farthest]]
