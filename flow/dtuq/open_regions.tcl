# After global placement: drop the placement regions
# The regions only steer global placement. They are fences to every later step,
# so a buffer on a wire between two groups could stand only in the few strips
# that no region covers. Without them repairs put buffers where the wires run,
# and legalization keeps the groups where global placement left them.
set block [ord::get_db_block]
set count [llength [$block getRegions]]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 965 "Dropped $count placement regions after global placement."

# The channels between the columns take no cells from here on. A repeater
# that stood there would pull every bus wire that crosses a row on M7 down
# into the channel and up again, which overflowed the channels beside the
# row-two control pins. Repeaters now stand in the bands, at the ends of
# those wires.
upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] channels.tcl]
open_channels
utl::info FLW 967 "Blocked the channels between the columns in [block_channels] pieces."

# Wires that cross a row of partitions run on M7, where nothing can stand
# along them, so each gets one strong buffer at its driver: just outside the
# partition for a partition output, beside the driving cell otherwise. Left
# to the repair, such a wire got several small repeaters, placed where the
# rows begin at its ends, and the wires then ran sideways to reach them.
set reach [ord::microns_to_dbu 150.0]
set margin 1.5
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
    set driver ""
    set low ""
    set high ""
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {$low eq "" || $y < $low} {
            set low $y
        }
        if {$high eq "" || $y > $high} {
            set high $y
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || $high - $low < $reach} continue

    lassign [$driver getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {abs([ord::microns_to_dbu $y] - [$box yMax]) < 10} {
            set y [expr {$y + $margin}]
        } elseif {abs([ord::microns_to_dbu $y] - [$box yMin]) < 10} {
            set y [expr {$y - $margin}]
        } else {
            set x [expr {$x - $margin}]
        }
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
        -location [list $x $y] -buffer_name bus_driver -net_name bus_wire]
    set_dont_touch $buffer
    incr buffered
}
utl::info FLW 968 "Gave $buffered wires across a row of partitions a strong driver."
