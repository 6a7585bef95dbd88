# Picture of the kept region after the ECO, cells only, the new ones highlighted: openroad -exit eco_image.tcl, with IMAGE_LEFS, IMAGE_DEF and IMAGE_PNG set
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set kept ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set kept [$blockage getBBox]
    }
}
if {$kept eq ""} {
    error "The layout has no soft blockage for the kept region."
}
set margin 10.0
set area [list \
    [expr {[ord::dbu_to_microns [$kept xMin]] - $margin}] [expr {[ord::dbu_to_microns [$kept yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$kept xMax]] + $margin}] [expr {[ord::dbu_to_microns [$kept yMax]] + $margin}]]

# The ECO's cells are those named eco*, the new registers and the repair buffers it added.
select -type Inst -name eco* -highlight 0
foreach pattern {u_status.late_* u_reorder.u_line?.ev_late*} {
    select -type Inst -name $pattern -highlight 0
}

save_image -area $area -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_PNG)
