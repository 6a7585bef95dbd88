# gatesyn script for a hardened partition, on the stock flow's variables
set_thread_count $::env(NUM_CORES)

# slow corner; the stock list ends with the SRAM view, and its first file sets ps and fF
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Flops without a scan twin stay out, so every register can be swapped later.
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their RTL names and are never merged or dropped as constant,
# so the final netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
    lappend includes -include $dir
}
read_rtl -top $::env(DESIGN_NAME) {*}$includes $::env(VERILOG_FILES)
link_design

# Clock gates come from the RTL wrappers, and stay even where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
