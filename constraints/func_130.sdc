# CLOCKS
create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# Scan shift and the reset bypass stay off in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Host stream
set host_inputs [get_ports {host_tdata[*] host_tkeep[*] host_tlast host_tvalid}]
set_input_delay {*}$core_clock -max 3.9 $host_inputs
set_input_delay {*}$core_clock -min 0.0 $host_inputs
set_output_delay {*}$core_clock -max 3.9 [get_ports host_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports host_tready]

# Readback stream
set readback_inputs [get_ports {rdbk_tdata[*] rdbk_tkeep[*] rdbk_tlast rdbk_tvalid}]
set_input_delay {*}$core_clock -max 3.5 $readback_inputs
set_input_delay {*}$core_clock -min 0.0 $readback_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports rdbk_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports rdbk_tready]

# Compressed stream
set compressed_outputs [get_ports {comp_tdata[*] comp_tkeep[*] comp_tlast comp_tvalid}]
set_output_delay {*}$core_clock -max 4.3 $compressed_outputs
set_output_delay {*}$core_clock -min 0.0 $compressed_outputs
set_input_delay {*}$core_clock -max 4.3 [get_ports comp_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports comp_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan chains
# The chains are stitched in function too, so their ports get a small budget
# on the clock of their chain to keep every endpoint constrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 1.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 1.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSING
# clk and pclk are asynchronous. The APB handshakes hold their data while a
# request or acknowledge passes a two-flop synchronizer, whose second stage
# takes the strobe one period of the receiving clock after the first. Each
# crossing path is bounded below one core period, the shorter of the two, so
# that the data arrives ahead of its strobe in either direction, and hold is
# not checked.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and released through reset
# synchronizers, so their inputs carry a bound instead of a port budget, and
# hold is not checked.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
