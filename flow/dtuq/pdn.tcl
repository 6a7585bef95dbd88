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
# 50 um in x and y, and the two rails are 25 um apart both ways. Four M9
# straps of the kit's widest 2 um, centred 3 um apart, run under every bump
# column of their rail, so that all four lie under the 16 um bump pad. M9 is
# thin (0.4 ohm a square): with two 1.6 um straps a column and M8 every 25 um
# for each rail, the drop reached 2.5% at the partitions, over the top's 2%.
set plan(bump_pitch) 50.0
set plan(bump_first) 12.5
set plan(bump_straps) {-4.5 -1.5 1.5 4.5}
set plan(m9_width) 2.0
set plan(m8_width) 2.0

# top grid, whose M9 straps are the supply pins that the bumps land on
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses every partition's M6 straps, and leaves about nine tracks in ten
# to the buses that climb over row two.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 at a quarter of the bump pitch, so each M9 strap meets its rail every 12.5 um
add_pdn_stripe -grid top -layer M8 -width $plan(m8_width) -spacing [expr {$plan(bump_pitch) / 8 - $plan(m8_width)}] \
    -pitch [expr {$plan(bump_pitch) / 4}] -offset [expr {$plan(bump_first) - $plan(m8_width) / 2 - $plan(core_y0)}]

foreach {net rail_offset} [list VDD 0.0 VSS [expr {$plan(bump_pitch) / 2}]] {
    foreach strap $plan(bump_straps) {
        set x [expr {$plan(bump_first) + $rail_offset + $strap - $plan(m9_width) / 2 - $plan(core_x0)}]
        add_pdn_stripe -grid top -layer M9 -width $plan(m9_width) -pitch $plan(bump_pitch) -offset $x -nets $net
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
