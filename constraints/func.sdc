# units: ps and fF

# clocks
create_clock -name clk -period 893 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional mode holds the scan enable and the scan mode select low, so the flops capture
# their functional inputs and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it takes twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl

# tone stream, west
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {tone_valid tone_data[*] tone_bin[*] tone_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {tone_valid tone_data[*] tone_bin[*] tone_tag[*]}]

# llr stream, east
set_output_delay {*}$core -max 360 [get_ports {llr_valid[*] llr_data[*] llr_bin[*]}]
set_output_delay {*}$core -min 0 [get_ports {llr_valid[*] llr_data[*] llr_bin[*]}]

# ring, north
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_head ring_in_data[*] ring_id[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_head ring_in_data[*] ring_id[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_head ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_head ring_out_data[*]}]

# scan, north
# the chains only shift in shift mode, but their ends stay timed here with half a clk period
# on either side, on the clock of each chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 446 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 446 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# crossings between clk and ring_clk
# every crossing passes a two-flop synchronizer or is a bus held stable for the four-phase
# handshake, so only its delay is bounded, to one clk period, and its hold check is removed.
set_max_delay 893 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 893 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n may be asserted at any time and enter through synchronizers, so they
# are bounded like the crossings and have no hold check. The zero input delay only gives
# the bound a start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 893 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
