# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# MODE
# Shift holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN PORTS
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {bank_rst_n req_valid req_port req_set[*] req_key[*] req_hash[*] req_tag[*] rsp_credit miss_credit fill_* upd_valid upd_cmd[*] upd_vrf[*] upd_prefix[*] upd_len[*] upd_gen[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {req_hold rsp_valid rsp_hit rsp_port rsp_tag[*] rsp_status[*] rsp_nexthop[*] miss_valid miss_entry[*] miss_key[*] upd_done}]
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
