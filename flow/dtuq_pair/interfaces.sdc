# dtuq_pair port budgets, shared by the modes

# The top owns 55% of each cycle (its port register and the wire to us), so
# every partition port gets that much as input or output delay. Delays count
# from the mean clock arrival at our registers once the tree is built.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set top_share [expr {0.55 * $period}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set outside [at_mean_arrival clk]

# tones (south)
set tone_in [get_ports {tone_valid tone_line tone_last tone_data[*]}]
set tone_out [get_ports tone_ready]
set_input_delay {*}$outside -max $top_share $tone_in
set_input_delay {*}$outside -min 0 $tone_in
set_output_delay {*}$outside -max $top_share $tone_out
set_output_delay {*}$outside -min 0 $tone_out

# DTU request (north, west third)
set request_in [get_ports req_grant]
set request_out [get_ports {req_pending req_words[*] req_valid req_sop req_eop req_line req_data[*]}]
set_input_delay {*}$outside -max $top_share $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $top_share $request_out
set_output_delay {*}$outside -min 0 $request_out

# corrected DTU return (north, middle third)
set return_in [get_ports {ret_valid ret_sop ret_eop ret_line ret_seq[*] ret_pass ret_data[*]}]
set return_out [get_ports {ret_credit[*]}]
set_input_delay {*}$outside -max $top_share $return_in
set_input_delay {*}$outside -min 0 $return_in
set_output_delay {*}$outside -max $top_share $return_out
set_output_delay {*}$outside -min 0 $return_out

# in-order release (north, east third)
set release_in [get_ports out_grant]
set release_out [get_ports {out_request out_words[*] out_valid out_sop out_eop out_line out_seq[*] out_data[*]}]
set_input_delay {*}$outside -max $top_share $release_in
set_input_delay {*}$outside -min 0 $release_in
set_output_delay {*}$outside -max $top_share $release_out
set_output_delay {*}$outside -min 0 $release_out

# OLR, switch count and status port (west)
set control_in [get_ports {olr_valid olr_line olr_addr[*] olr_data[*] sw_valid sw_line sw_count[*]
                           stat_valid stat_write stat_addr[*] stat_wdata[*]}]
set control_out [get_ports {olr_ready stat_rvalid stat_rdata[*]}]
set_input_delay {*}$outside -max $top_share $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $top_share $control_out
set_output_delay {*}$outside -min 0 $control_out

# The core reset reaches us from a register of the top's reset fan-out, so it
# is timed like any other input.
set reset_in [get_ports rst_n]
set_input_delay {*}$outside -max $top_share $reset_in
set_input_delay {*}$outside -min 0 $reset_in

# scan (west)
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $top_share $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $top_share $scan_out
set_output_delay {*}$outside -min 0 $scan_out
