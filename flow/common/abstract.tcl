# Views of a hardened block for the level above: one Liberty corner per session, and the LEF

set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

read_db $::env(ABSTRACT_DB)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
set design [[ord::get_db_block] getName]

# The SDC is read without its set_driving_cell lines, also those of the files
# that it sources, so that no arc of the views carries the driver of the clock
# port. Flat timing has no such driver, and the top would read hold at the
# block's inputs better than it is.
rename ::set_driving_cell ::abstract_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_driving_cell {}
rename ::abstract_driving_cell ::set_driving_cell

source $::env(SET_RC_TCL)

# parasitics
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

# A built tree is propagated, and its own latency goes into the arcs. The
# latency above the clock pin belongs to the level above, so it is zero here.
if {$::env(ABSTRACT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# The LEF is the same at every corner, so only the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
