# dtuq, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held low in functional use.
set_case_analysis 0 [get_ports scan_en]
# Test mode low clocks the APB domain from pclk.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port delays count from the mean clock arrival at our registers once the
# tree is built, so the budgets hold whatever the tree's insertion delay.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# tones (south)
set tone_in [get_ports {tone_valid[*] tone_line[*] tone_last[*] tone_data[*]}]
set tone_out [get_ports {tone_ready[*]}]
set_input_delay {*}$core -max 450 $tone_in
set_input_delay {*}$core -min 0 $tone_in
set_output_delay {*}$core -max 450 $tone_out
set_output_delay {*}$core -min 0 $tone_out

# RS request link (north)
set request_in [get_ports rs_req_credit]
set request_out [get_ports {rs_req_valid rs_req_sop rs_req_eop rs_req_line[*] rs_req_data[*]}]
set_input_delay {*}$core -max 400 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 400 $request_out
set_output_delay {*}$core -min 0 $request_out

# RS return link (north)
set return_in [get_ports {rs_ret_valid rs_ret_sop rs_ret_eop rs_ret_line[*] rs_ret_seq[*] rs_ret_pass
                          rs_ret_data[*]}]
set return_out [get_ports {rs_ret_credit[*]}]
set_input_delay {*}$core -max 400 $return_in
set_input_delay {*}$core -min 0 $return_in
set_output_delay {*}$core -max 400 $return_out
set_output_delay {*}$core -min 0 $return_out

# DTU output (north)
set release_out [get_ports {dtu_out_valid dtu_out_sop dtu_out_eop dtu_out_line[*] dtu_out_seq[*]
                            dtu_out_data[*]}]
set_output_delay {*}$core -max 550 $release_out
set_output_delay {*}$core -min 0 $release_out

# OLR updates (west)
set olr_in [get_ports {olr_valid olr_line[*] olr_addr[*] olr_data[*]}]
set olr_out [get_ports olr_ready]
set_input_delay {*}$core -max 500 $olr_in
set_input_delay {*}$core -min 0 $olr_in
set_output_delay {*}$core -max 500 $olr_out
set_output_delay {*}$core -min 0 $olr_out

# APB (west, pclk)
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# The tester uses the scan ports in shift mode only, where shift.sdc times the
# chains, and they pass straight through the top from the partitions.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 100 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 100 $scan_out
set_output_delay {*}$core -min 0 $scan_out
# In functional use nothing is shifted: scan_en holds every scan flop on its
# functional input, and no tester samples scan_out. The partition views keep
# their scan arcs whatever scan_en is, so setup is cut from these ports into
# the partitions and from the chains to the ports, and hold stays checked.
# The top's own chains start on APB flops, which the bound of the handshake
# below covers.
set_false_path -setup -from $scan_in -to [get_pins {u_pair*/scan_in[*]}]
set_false_path -setup -to $scan_out

# APB handshake between pclk and clk
# The request and acknowledge pass two-flop synchronizers, and the address,
# data and read result are held stable while they cross. The bound keeps the
# held words from arriving later than the synchronized strobe that samples them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The crossing has no common edge to hold against, so hold is not checked on it.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# rst_n and presetn are asynchronous at the pins and enter only two-flop
# synchronizers, so they are bounded like a crossing instead of timed to a clock.
# The zero input delays only give the paths a start, and the bound replaces them.
set reset_in [get_ports {rst_n presetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from $reset_in
# The synchronizer absorbs any arrival time, so no hold check applies.
set_false_path -hold -from $reset_in
