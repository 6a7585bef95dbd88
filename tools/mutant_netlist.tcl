# gatesyn script: a netlist of one module of a mutated tree, for a proof from reset
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Registers that are equal from reset on must stay apart. Without this,
# window_mask[31] of the line is joined to layout_slots[5] and the checker
# finds no partner for the golden's register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters $::env(VERILOG_FILES)
link_design

synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(NETLIST)
