# CLOCKS
# Both clocks shift at 100 MHz. They stay asynchronous to each other, and the two pass-through
# chains run on pb_clk alone, so no path crosses between them in this mode either.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name pb_clk -period 10000 [get_ports pb_clk]
set_clock_uncertainty -setup 25 [get_clocks pb_clk]
set_clock_uncertainty -hold 10 [get_clocks pb_clk]

# MODE
# Shift: every scan flop takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset tree is driven straight from the reset pins.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the library derate.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pb_outside [at_mean_arrival pb_clk]

# CORE_CLK PORTS
# Lookup, configuration and test ports, and chains 0 to 15.
set core_inputs [get_ports {lu?_req_valid lu?_req_key[*] lu?_req_hash[*] lu?_req_tag[*]
  cfg_in_valid cfg_in_last cfg_in_data[*] cfg_out_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {lu?_req_ready lu?_rsp?_valid lu?_rsp?_tag[*] lu?_rsp?_status[*] lu?_rsp?_nexthop[*]
  cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# PB_CLK PORTS
# Pass-through bus and chains 16 and 17.
set pass_inputs [get_ports {pbw_in_data[*] pbw_in_side[*] scan_in[16] scan_in[17]}]
set_input_delay {*}$pb_outside -max 2000 $pass_inputs
set_input_delay {*}$pb_outside -min 0 $pass_inputs
set pass_outputs [get_ports {pbw_out_data[*] pbw_out_side[*] scan_out[16] scan_out[17]}]
set_output_delay {*}$pb_outside -max 2000 $pass_outputs
set_output_delay {*}$pb_outside -min 0 $pass_outputs

# RESETS
# With scan_mode set the resets reach the reset tree directly, but the tester still drives them
# without regard to the shift clocks, so they keep a bound and no hold check.

# Asynchronous reset: 2 ns to every load, the ports' shift budget, clock latency left out.
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester releases it with no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous reset: 2 ns to every load, clock latency left out.
set_max_delay 2000 -ignore_clock_latency -from [get_ports pb_rst_n]
# The tester releases it with no hold relation to pb_clk.
set_false_path -hold -from [get_ports pb_rst_n]
