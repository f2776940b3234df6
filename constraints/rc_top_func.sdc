# CLOCKS
# core_clk and pb_clk are asynchronous to each other, and no path crosses between them: pb_clk
# clocks only the pass-through registers, which take and give data at ports alone. So no
# exception separates them, and a path that crossed would show up timed as an error.
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name pb_clk -period 1000 [get_ports pb_clk]
set_clock_uncertainty -setup 30 [get_clocks pb_clk]
set_clock_uncertainty -hold 10 [get_clocks pb_clk]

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

# LOOKUP PORTS
set lookup_inputs [get_ports {lu?_req_valid lu?_req_key[*] lu?_req_hash[*] lu?_req_tag[*]}]
set_input_delay {*}$core_outside -max 300 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set lookup_outputs [get_ports {lu?_req_ready lu?_rsp?_valid lu?_rsp?_tag[*] lu?_rsp?_status[*] lu?_rsp?_nexthop[*]}]
set_output_delay {*}$core_outside -max 330 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# CONFIGURATION STREAM
set config_inputs [get_ports {cfg_in_valid cfg_in_last cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$core_outside -max 420 $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data[*]}]
set_output_delay {*}$core_outside -max 420 $config_outputs
set_output_delay {*}$core_outside -min 0 $config_outputs

# PASS-THROUGH BUS
set pass_inputs [get_ports {pbw_in_data[*] pbw_in_side[*]}]
set_input_delay {*}$pb_outside -max 450 $pass_inputs
set_input_delay {*}$pb_outside -min 0 $pass_inputs
set pass_outputs [get_ports {pbw_out_data[*] pbw_out_side[*]}]
set_output_delay {*}$pb_outside -max 500 $pass_outputs
set_output_delay {*}$pb_outside -min 0 $pass_outputs

# TEST PORTS
# Test ports are static in functional operation and have their real budget in the shift mode.
# Here they get 50 ps from the clock edge, so that the flow buffers the scan enable within a
# cycle and repairs hold on the shift paths. Scan enable and scan mode reach both clocks'
# registers; chains 16 and 17 run on pb_clk.
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 50 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$pb_outside -max 50 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$pb_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]
# Scan enable and scan mode carry an input delay for each clock, which makes a crossing of
# each pairing of the two clocks through these ports. Such a crossing has no hold relation and
# is bounded with the clock latency left out. Both ports change at least four core_clk periods
# (3332 ps) ahead of the next clock edge, which the scan shift simulation asserts, so their
# crossings are bounded by 3332 ps. The input delay still counts from the launch clock's mean
# register arrival, which the latency option does not remove.
set_max_delay 3332 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_mode] -to [get_clocks pb_clk]
set_max_delay 3332 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks pb_clk]
# The same crossing of the test ports has no hold relation to pb_clk.
set_false_path -hold -from [get_clocks core_clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks pb_clk]
# The reverse crossings through the test ports, bounded as above.
set_max_delay 3332 -ignore_clock_latency -from [get_clocks pb_clk] -through [get_ports scan_mode] -to [get_clocks core_clk]
set_max_delay 3332 -ignore_clock_latency -from [get_clocks pb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# The reverse crossing of the test ports has no hold relation to core_clk.
set_false_path -hold -from [get_clocks pb_clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 50 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set pass_test_inputs [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$pb_outside -max 50 $pass_test_inputs
set_input_delay {*}$pb_outside -min 0 $pass_test_inputs
set pass_test_outputs [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$pb_outside -max 50 $pass_test_outputs
set_output_delay {*}$pb_outside -min 0 $pass_test_outputs
# The tester reads scan_out only while it shifts, at least four periods of the chain's clock
# after the rising edge before (asserted by the scan shift simulation). Paths to scan_out
# therefore get four cycles for setup and keep their hold check at the launching edge. The
# chains reach scan_out only once the flow has stitched them, and before that no path would
# match these exceptions.
set test_output_starts [lmap pin [get_fanin -to [concat $core_test_outputs $pass_test_outputs] -startpoints_only -flat] {
  get_full_name $pin
}]
if {[llength [lsearch -all -glob $test_output_starts */*]] > 0} {
  # Four cycles of setup to scan_out, as the tester reads it (reason above)
  set_multicycle_path -setup 4 -to [concat $core_test_outputs $pass_test_outputs]
  # Hold stays at the launching edge
  set_multicycle_path -hold 3 -to [concat $core_test_outputs $pass_test_outputs]
}

# RESETS
# core_rst_n and pb_rst_n are asynchronous and enter through reset synchronizers, so they get
# no clocked budget but a bound from the pin to every load.

# Asynchronous reset: one core_clk period to every load, clock latency left out.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is synchronized, so it has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous reset: one pb_clk period to every load, clock latency left out.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pb_rst_n]
# Its release is synchronized, so it has no hold relation to pb_clk.
set_false_path -hold -from [get_ports pb_rst_n]
