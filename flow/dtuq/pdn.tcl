# Power grid: rails and M5/M6 straps for the top's own cells, M7 straps over
# everything, and M8/M9 as the main grid, fed from the bumps

upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps and M8/M9 straps, shared with the feed points of sign-off
set supply_file [open [file join [file dirname [info script]] supply_grid.txt]]
foreach line [split [read $supply_file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        set supply([lindex $line 0]) [lrange $line 1 end]
    }
}
close $supply_file

# Every bump pad must lie inside the core, or the feed points that sign-off
# takes from the same file would fall off the straps.
foreach rail {vdd vss} {
    foreach axis {0 1} low [list $plan(core_x0) $plan(core_y0)] high [list $plan(core_x1) $plan(core_y1)] {
        set first [lindex $supply(${rail}_first_bump) $axis]
        set last [expr {$first + ([lindex $supply(${rail}_bumps) $axis] - 1) * $supply(bump_pitch)}]
        if {$first - $supply(bump_pad) / 2 < $low || $last + $supply(bump_pad) / 2 > $high} {
            utl::error FLW 969 "The [string toupper $rail] bump pads of supply_grid.txt reach outside the core."
        }
    }
}

# top grid, whose M9 straps are the supply pins that the bumps land on
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses every partition's M6 straps, and leaves about nine tracks in ten
# to the buses that climb over row two.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# pdngen takes an M8 or M9 offset as the strap's centre, from the core's edge.
set m8_pitch [expr {$supply(bump_pitch) / $supply(m8_per_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $supply(m8_width) -spacing [expr {$m8_pitch / 2 - $supply(m8_width)}] \
    -pitch $m8_pitch -offset [expr {[lindex $supply(vdd_first_bump) 1] - $plan(core_y0)}]

# Two straps a bump column, 4 um apart at their edges. With four straps 1 um
# apart, pdngen left out the inner two without a message.
foreach net {VDD VSS} {
    set bump_x [lindex $supply([string tolower $net]_first_bump) 0]
    foreach strap $supply(m9_straps) {
        add_pdn_stripe -grid top -layer M9 -width $supply(m9_width) -pitch $supply(bump_pitch) \
            -offset [expr {$bump_x + $strap - $plan(core_x0)}] -nets $net
    }
}

# The vias between M6 and M7 and between M8 and M9 get a wider cut pitch than
# pdngen's default, which breaks the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their supply pins are their M6 straps, which the top's M7
# straps cross everywhere.
define_pdn_grid -name pairs -voltage_domains CORE -macro -cells dtuq_pair -halo {2 2 2 2}
add_pdn_connect -grid pairs -layers {M6 M7} -cut_pitch 0.078
