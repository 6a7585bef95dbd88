# dtuq_pair, scan shift at 100 MHz (times in ps, loads in fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source [file join [file dirname [file normalize [info script]]] sram.sdc]

# Shift mode holds every scan flop and clock gate on its test input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] interfaces.sdc]
