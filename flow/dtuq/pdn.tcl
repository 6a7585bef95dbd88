# Power grid: rails and M5/M6 straps for the top's own cells, M7 straps over
# everything, and M8/M9 as the main grid, fed from the bumps

upvar #0 dtuq_plan plan
source [file join [file dirname [info script]] floorplan.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Flip-chip bumps, modelled as a checkerboard: each rail has a bump every
# 50 um in x and y, and the two rails are 25 um apart both ways. The M9 straps
# run in pairs, 6 um apart, under every bump column of their rail, so that
# both straps lie under the 16 um bump pad.
set plan(bump_pitch) 50.0
set plan(bump_first) 12.5
set plan(bump_straps) {-3.0 3.0}

# top grid, whose M9 straps are the supply pins that the bumps land on
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses every partition's M6 straps, and leaves about nine tracks in ten
# to the buses that climb over row two.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 at half the bump pitch, so each M9 strap meets its rail every 25 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$plan(bump_pitch) / 4 - 1.6}] \
    -pitch [expr {$plan(bump_pitch) / 2}] -offset [expr {$plan(bump_first) - $plan(core_y0)}]

foreach {net rail_offset} [list VDD 0.0 VSS [expr {$plan(bump_pitch) / 2}]] {
    foreach strap $plan(bump_straps) {
        set x [expr {$plan(bump_first) + $rail_offset + $strap - $plan(core_x0)}]
        add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $plan(bump_pitch) -offset $x -nets $net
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
