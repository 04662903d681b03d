set_units -time ps -capacitance fF

# clocks
# the tester shifts both domains at 100 MHz from one source, so the two clocks
# are in phase in this mode
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has only a typical view, so it carries 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set hclk_ports [at_mean_arrival hclk]
set port_budget [expr {0.3 * $shift_period}]

# test controls
# scan_en and test_mode are left free, so shift and capture are both timed
set_input_delay {*}$clk_ports -max $port_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_ports -min 0 [get_ports {scan_en test_mode}]

# scan chains, 0 to 6 on clk and 7 on hclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ports -max $port_budget $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0 $clk_scan_inputs
set_output_delay {*}$clk_ports -max $port_budget $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_ports -max $port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_ports -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_ports -max $port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_ports -min 0 [get_ports {scan_out[7]}]

# functional ports, clk
set clk_inputs [get_ports {cand*_valid cand*_data[*] tok*_ready}]
set clk_outputs [get_ports {cand*_ready tok*_valid tok*_data[*]}]
set_input_delay {*}$clk_ports -max $port_budget $clk_inputs
set_input_delay {*}$clk_ports -min 0 $clk_inputs
set_output_delay {*}$clk_ports -max $port_budget $clk_outputs
set_output_delay {*}$clk_ports -min 0 $clk_outputs

# functional ports, hclk
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set hclk_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_ports -max $port_budget $hclk_inputs
set_input_delay {*}$hclk_ports -min 0 $hclk_inputs
set_output_delay {*}$hclk_ports -max $port_budget $hclk_outputs
set_output_delay {*}$hclk_ports -min 0 $hclk_outputs

# resets
# rst_n and hresetn are asynchronous and reach only the first stage of their
# reset synchronizers, so their arrival is bounded to one period of that
# stage's clock and has no hold check. The zero input delays only give the
# bounded paths a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.first_stage*/D]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_fabric_reset_sync.first_stage*/D]
set_false_path -hold -from [get_ports hresetn]

# crossing reset hand-off
# the fabric side's reset request and its echo enter two-flop synchronizers,
# bounded as in functional mode with the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_crossing_reset_sync.first_stage*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_crossing_reset_sync.first_stage*/D]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_reset_echo_sync.first_stage*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.u_reset_echo_sync.first_stage*/D]

# register block crossing, hclk to clk
# the functional crossing keeps its synchronizers in this mode, so its bounds
# are as in functional mode with the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_regs.u_req_sync.first_stage*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_regs.u_req_sync.first_stage*/D]
# the held access is stable while the request is synchronized
set_max_delay $shift_period -ignore_clock_latency -from [get_cells u_regs.held_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_regs.held_*] -to [get_clocks clk]

# register block crossing, clk to hclk
# the acknowledge enters a two-flop synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.first_stage*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.first_stage*/D]
# the response is stable while the acknowledge is synchronized
set_max_delay $shift_period -ignore_clock_latency -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]
