# units: ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# shift mode holds the scan enable and the scan mode select high, so the flops form the
# chains and the reset pins drive the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# clk ports and chains 0 to 6
set core [at_mean_arrival clk]
set core_inputs [get_ports {tone_valid tone_data[*] tone_bin[*] tone_tag[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {llr_valid[*] llr_data[*] llr_bin[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk ports and chain 7
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_head ring_in_data[*] ring_id[*] ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_head ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# crossings between clk and ring_clk
# the two shift clocks are not related, and no chain crosses between them. The functional
# crossings keep the bound of func mode, and their hold check is removed.
set_max_delay 893 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 893 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# the tester holds rst_n and ring_rst_n still while the chains shift. Through the bypass
# muxes rst_n also reaches ring_clk registers, so both pins are bounded to one shift period
# from the pin, input delay included, in place of the crossing bound above. Neither has a
# hold check.
set_max_delay 10000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
