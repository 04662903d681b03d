set_units -time ps -capacitance fF

# clocks
set clk_period 1111
set hclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan shift and the clock gates' test enable are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# candidate links, clk
set_input_delay {*}$clk_ports -max 390 [get_ports {cand*_valid cand*_data[*]}]
set_input_delay {*}$clk_ports -min 0 [get_ports {cand*_valid cand*_data[*]}]
set_output_delay {*}$clk_ports -max 390 [get_ports cand*_ready]
set_output_delay {*}$clk_ports -min 0 [get_ports cand*_ready]

# token links, clk
set_output_delay {*}$clk_ports -max 555 [get_ports {tok*_valid tok*_data[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {tok*_valid tok*_data[*]}]
set_input_delay {*}$clk_ports -max 555 [get_ports tok*_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports tok*_ready]

# AHB-Lite slave, hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_ports -max 1125 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 1125 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0 $ahb_outputs

# scan ports
# chains 0 to 6 shift on clk and chain 7 on hclk, and each port keeps 30% of its clock's period outside
set_input_delay {*}$clk_ports -max [expr {0.3 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_ports -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_ports -max [expr {0.3 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$hclk_ports -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_ports -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_ports -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_ports -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and hresetn are asynchronous and reach only the first stage of their
# reset synchronizers, so their arrival is bounded to one period of that
# stage's clock and has no hold check. The zero input delays only give the
# bounded paths a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.first_stage*/D]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_fabric_reset_sync.first_stage*/D]
set_false_path -hold -from [get_ports hresetn]

# crossing reset hand-off
# the fabric side's reset request enters the core half's reset synchronizer,
# whose first stage gets one clk period and no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_crossing_reset_sync.first_stage*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_crossing_reset_sync.first_stage*/D]
# the core half's reset is echoed back through a two-flop synchronizer on
# hclk, whose first stage gets one hclk period and no hold check
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_reset_echo_sync.first_stage*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.u_reset_echo_sync.first_stage*/D]

# register block crossing, hclk to clk
# the request enters a two-flop synchronizer, whose first stage gets one clk
# period and no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_regs.u_req_sync.first_stage*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_regs.u_req_sync.first_stage*/D]
# the held access is loaded one hclk cycle before the request rises and is
# captured after the request is synchronized, so one clk period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_regs.held_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_regs.held_*] -to [get_clocks clk]

# register block crossing, clk to hclk
# the acknowledge enters a two-flop synchronizer, whose first stage gets one
# hclk period and no hold check
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.first_stage*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.first_stage*/D]
# the response is registered two clk cycles before the acknowledge rises and
# is read after the acknowledge is synchronized, so one hclk period bounds it
set_max_delay $hclk_period -ignore_clock_latency -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]
