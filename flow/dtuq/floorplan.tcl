# Top outline from the partition's size; placement, pins and grid source it for the plan

upvar #0 dtuq_plan plan

# bands, and the widest channel between partitions, in um
set plan(west_band)  24.0
set plan(south_band) 14.0
set plan(north_band) 30.0
set plan(channel)    12.0
set plan(margin)     2.0

# The partition views come from their own layout, so their size is read here.
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster dtuq_pair]
if {$master eq "NULL"} {
    utl::error FLW 960 "No view of dtuq_pair is loaded."
}
set plan(pair_width) [ord::dbu_to_microns [$master getWidth]]
set plan(pair_height) [ord::dbu_to_microns [$master getHeight]]

# Every partition origin sits on a whole number of sites and M5 tracks in x,
# and of rows and M4 tracks in y. The partition's own pins are on the same
# tracks, so they stay on the top's tracks, and the rows end at its edges.
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    expr {$a / $x * $b}
}
set rows [[ord::get_db_block] getRows]
if {[llength $rows]} {
    set site [[lindex $rows 0] getSite]
} else {
    foreach lib [$db getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} break
    }
}
set x_grid [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]
set y_grid [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]
set plan(x_grid) [ord::dbu_to_microns $x_grid]
set plan(y_grid) [ord::dbu_to_microns $y_grid]
set plan(xy_grid) [ord::dbu_to_microns [lcm $x_grid $y_grid]]

proc on_grid {value grid rounding} {
    set steps [expr {double($value) / $grid}]
    switch $rounding {
        floor { set steps [expr {floor($steps + 1e-6)}] }
        ceil  { set steps [expr {ceil($steps - 1e-6)}] }
        round { set steps [expr {round($steps)}] }
    }
    expr {$steps * $grid}
}

# Channels are an upper bound and round down; bands round to the nearest step.
set plan(margin)     [on_grid $plan(margin) $plan(xy_grid) ceil]
set plan(west)       [on_grid $plan(west_band) $plan(x_grid) round]
set plan(south)      [on_grid $plan(south_band) $plan(y_grid) round]
set plan(north)      [on_grid $plan(north_band) $plan(y_grid) round]
set plan(x_pitch)    [on_grid [expr {$plan(pair_width) + $plan(channel)}] $plan(x_grid) floor]
set plan(y_pitch)    [on_grid [expr {$plan(pair_height) + $plan(channel)}] $plan(y_grid) floor]
set plan(x_channel)  [expr {$plan(x_pitch) - $plan(pair_width)}]
set plan(y_channel)  [expr {$plan(y_pitch) - $plan(pair_height)}]

# core and die
set plan(core_x0) $plan(margin)
set plan(core_y0) $plan(margin)
set plan(core_x1) [expr {$plan(core_x0) + $plan(west) + 3 * $plan(x_pitch) + $plan(pair_width)}]
set plan(core_y1) [expr {$plan(core_y0) + $plan(south) + $plan(y_pitch) + $plan(pair_height) + $plan(north)}]
set plan(die_x1) [expr {$plan(core_x1) + $plan(margin)}]
set plan(die_y1) [expr {$plan(core_y1) + $plan(margin)}]

# Partition p is in column p % 4 and row p / 4, rows counted from the south.
for {set column 0} {$column < 4} {incr column} {
    set plan(column_x$column) [expr {$plan(core_x0) + $plan(west) + $column * $plan(x_pitch)}]
}
set plan(row_y0) [expr {$plan(core_y0) + $plan(south)}]
set plan(row_y1) [expr {$plan(row_y0) + $plan(y_pitch)}]
set plan(channel_y0) [expr {$plan(row_y0) + $plan(pair_height)}]
set plan(north_y0) [expr {$plan(row_y1) + $plan(pair_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $plan(die_x1) $plan(die_y1)]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $plan(core_x0) $plan(core_y0) $plan(core_x1) $plan(core_y1)]

utl::info FLW 961 [format "Die %.3f x %.3f um; west band %.3f, south band %.3f, north band %.3f, channels %.3f across and %.3f between the rows" \
    $plan(die_x1) $plan(die_y1) $plan(west) $plan(south) $plan(north) $plan(x_channel) $plan(y_channel)]

