# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays are derated by 10% rather than 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the bank's registers. The outside takes
# 500 ps, 60% of the period, on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LOOKUP REQUESTS
set lookup_inputs [get_ports {req_valid req_port req_set[*] req_key[*] req_hash[*] req_tag[*]}]
set_input_delay {*}$outside -max 500 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 500 [get_ports req_hold]
set_output_delay {*}$outside -min 0 [get_ports req_hold]

# RESULTS
set result_outputs [get_ports {rsp_valid rsp_hit rsp_port rsp_tag[*] rsp_status[*] rsp_nexthop[*]}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 500 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# WALK REQUESTS AND RESULTS
set miss_outputs [get_ports {miss_valid miss_entry[*] miss_key[*]}]
set_output_delay {*}$outside -max 500 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set walk_inputs [get_ports {miss_credit fill_valid fill_entry[*] fill_status[*] fill_nexthop[*] fill_leaf[*] fill_gen[*]}]
set_input_delay {*}$outside -max 500 $walk_inputs
set_input_delay {*}$outside -min 0 $walk_inputs

# UPDATES
set update_inputs [get_ports {upd_valid upd_cmd[*] upd_vrf[*] upd_prefix[*] upd_len[*] upd_gen[*]}]
set_input_delay {*}$outside -max 500 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 500 [get_ports upd_done]
set_output_delay {*}$outside -min 0 [get_ports upd_done]

# RESET AND TEST
# scan_en stays free here, so that shift paths get hold repair in the functional flow.
set control_inputs [get_ports {bank_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
