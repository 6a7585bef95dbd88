# Pins: tones south under their partitions, the RS links and the DTU output in
# the middle of the north edge, everything else west

upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

set pair_master [[ord::get_db] findMaster dtuq_pair]

proc ports {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Tone pins of a partition as {pin_name x_in_partition}, west to east
set tone_pins {}
foreach mterm [$pair_master getMTerms] {
    if {![string match tone_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend tone_pins [list [$mterm getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set tone_pins [lsort -real -index 1 $tone_pins]
set first_x [lindex $tone_pins 0 1]
set last_x [lindex $tone_pins end 1]

# Stream p lines up with the tone pins of partition p. The row-two streams
# come up the same column, so their pins keep the same order and spacing and
# move over by the width of the group, to the side with more room. Where the
# group has no room beside itself, each pin goes on the next free track.
set shift [expr {$last_x - $first_x + 2.0}]
if {$plan(pair_width) - $last_x >= $first_x} {
    set row_two_shift $shift
} else {
    set row_two_shift [expr {-$shift}]
}
if {$first_x + $row_two_shift < 0 || $last_x + $row_two_shift > $plan(pair_width)} {
    set row_two_shift [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]
}

for {set stream 0} {$stream < 8} {incr stream} {
    set origin $plan(column_x[expr {$stream % 4}])
    if {$stream >= 4} {
        set origin [expr {$origin + $row_two_shift}]
    }
    foreach pin $tone_pins {
        lassign $pin name x
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            set port "$bus\[[expr {32 * $stream + $index}]\]"
        } else {
            set port "$name\[$stream\]"
        }
        place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list [expr {$origin + $x}] 0] \
            -force_to_die_boundary
    }
}

# North: request, return and release, west to east as on the partitions,
# around the middle of the edge above the roots. Each pin takes two tracks.
set north_groups [list \
    [ports {rs_req_valid rs_req_sop rs_req_eop rs_req_line[*] rs_req_data[*] rs_req_credit}] \
    [ports {rs_ret_valid rs_ret_sop rs_ret_eop rs_ret_line[*] rs_ret_seq[*] rs_ret_pass rs_ret_data[*] rs_ret_credit[*]}] \
    [ports {dtu_out_*}]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]
set total 0
foreach group $north_groups {
    incr total [llength $group]
}
set x [expr {($plan(core_x0) + $plan(core_x1)) / 2 - $total * $track}]
foreach group $north_groups {
    set end [expr {$x + 2 * $track * [llength $group] + 1.0}]
    set_io_pin_constraint -region top:$x-$end -pin_names $group
    set x $end
}

# West: the core clock at mid-height, in line with the channel between the
# rows that carries it to the partitions. The other west pins sit either side.
set clock_y [expr {$plan(channel_y0) + $plan(y_channel) / 2}]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list 0 $clock_y] -force_to_die_boundary
set_io_pin_constraint -region left:[expr {$clock_y - 20}]-[expr {$clock_y + 20}] \
    -pin_names [ports {pclk rst_n presetn test_mode scan_en}]
set_io_pin_constraint -region left:[expr {$clock_y + 20}]-$plan(core_y1) \
    -pin_names [ports {apb_* olr_*}]
set_io_pin_constraint -region left:$plan(core_y0)-[expr {$clock_y - 20}] \
    -pin_names [ports {scan_in[*] scan_out[*]}]
